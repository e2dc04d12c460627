# gsb_cpt: release 1.1's function in the compact outline, built by the released stages beside the released levels

CPT_HOME := build/gsb_cpt
CPT_DIR ?= $(CPT_HOME)
CPT_SRC := $(CPT_HOME)/src
CPT_SIGNOFF := signoff run signoff/gsb_cpt.toml
# floorplan choices: the macro arrangement, three_high or two_high, one M6 strap pair in CPT_M6_KEEP kept over the
# macros, and M5 and M7 straps CPT_STRAP_DENSITY times as close there, for trials in folders of their own
CPT_ARRANGEMENT ?= three_high
CPT_M6_KEEP ?= 3
CPT_STRAP_DENSITY ?= 3
CPT_JOBS ?= 6
CPT_MAKE := $(MAKE) --no-print-directory LEVEL=gsb_cpt BLOCK_DIR=$(CPT_DIR) DESIGN_JSON=flow/gsb_cpt/design.json \
  LEVEL_FLOORPLAN_INPUTS="$(BLOCK_DIR)/2_floorplan.odb $(CPT_DIR)/floorplan_choice"
.PHONY: src-cpt place-cpt final-cpt views-cpt bench-cpt early-cpt signoff-cpt record-cpt release-cpt check-floorplan-cpt \
  test-flow-checks-cpt integration-figures-cpt

# release 1.1's sources with the crossing's mend: the released RTL, model and bench with the patches of ECO 1 and
# ECO 2
$(CPT_HOME)/hash/src: $(ECO1_COPIED) $(MENDED_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_COPIED) $(MENDED_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(CPT_SRC)/applied: $(CPT_HOME)/hash/src
	rm -rf $(CPT_SRC)
	mkdir -p $(CPT_SRC)
	cp --parents $(ECO1_COPIED) $(CPT_SRC)/
	for patch in $(MENDED_PATCHES); do patch -d $(CPT_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	sha256sum $(ECO1_COPIED) $(MENDED_PATCHES) > $@
src-cpt: $(CPT_SRC)/applied

# the choices are an input of the floorplan, rewritten only when they change
$(CPT_DIR)/floorplan_choice: FORCE
	@mkdir -p $(@D)
	@echo $(CPT_ARRANGEMENT) $(CPT_M6_KEEP) $(CPT_STRAP_DENSITY) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

CPT_INPUTS := $(CPT_SRC)/applied $(BLOCK_DIR)/2_floorplan.odb $(CPT_DIR)/floorplan_choice

# the stages, from synthesis at 1111 ps
place-cpt: $(CPT_INPUTS)
	$(CPT_MAKE) place

final-cpt: $(CPT_INPUTS)
	$(CPT_MAKE) final gds

# any stage, such as cpt-global_route
cpt-%: $(CPT_INPUTS)
	$(CPT_MAKE) $*

# compared with release 1.1's views, whose function the level has: the abstract has a new size and pin positions,
# and the written constraints name this layout's own reference pins
views-cpt: final-cpt eco1-views
	$(CPT_MAKE) views
	python3 scripts/compare_views.py --new-outline --new-constraints $(ECO1_VIEWS) $(CPT_DIR)/views | tee $(CPT_DIR)/views/changes.txt

# function checks and the early sign-off of the placed level, for CI
bench-cpt: $(CPT_SRC)/applied
	$(CPT_SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench-cpt | tee build/signoff-bench-cpt.log
	@tail -1 build/signoff-bench-cpt.log | grep -q "SIGNOFF PARTIAL"

early-cpt: place-cpt
	$(CPT_SIGNOFF) -j $(CPT_JOBS) --early $(CPT_DIR)/3_place.odb --out build/signoff/early-cpt | tee build/signoff-early-cpt.log
	@tail -1 build/signoff-early-cpt.log | grep -q "SIGNOFF PARTIAL"

# the whole sign-off, then the own checks on the final database and the RTL
signoff-cpt: final-cpt $(BLOCK_DIR)/6_final.odb
	$(CPT_SIGNOFF) -j $(CPT_JOBS) --out build/signoff/gsb_cpt | tee build/signoff-gsb_cpt.log
	$(MAKE) check-targets TARGET_DB=$(CPT_DIR)/6_final.odb
	bash scripts/scan_shift.sh $(CPT_DIR)/6_final.odb $(CPT_DIR)/scan_chains.tsv build/scan-cpt
	bash tests/fourstate/run.sh $(CPT_SRC) build/fourstate-cpt
	bash tests/targets_expect_failure.sh $(CPT_DIR)/6_final.odb build/targets-cases-cpt
	bash tests/scan/expect_failure.sh $(CPT_DIR)/6_final.odb $(CPT_DIR)/scan_chains.tsv build/scan-cases-cpt
	@tail -1 build/signoff-gsb_cpt.log | grep -qE "SIGNOFF (PASS|OPEN)"

record-cpt: final-cpt
	$(CPT_SIGNOFF) -j $(CPT_JOBS) --record --out build/signoff/record-cpt | tee build/signoff-record-cpt.log

release-cpt: final-cpt
	$(CPT_SIGNOFF) -j $(CPT_JOBS) --release --out build/signoff/release-cpt | tee build/signoff-release-cpt.log
	@tail -1 build/signoff-release-cpt.log | grep -q "SIGNOFF PASS"

# the placed level held to the floorplan and scan targets, with release 1.0's edges and pin order
check-floorplan-cpt: place-cpt
	LEVEL=gsb_cpt BUILD_DIR=$(CPT_DIR) CHECK_DB=$(CPT_DIR)/3_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | \
	  tee $(CPT_DIR)/logs/check_floorplan.log | grep -E '^(FAIL|PASS|check|Error)'

test-flow-checks-cpt: place-cpt
	LEVEL=gsb_cpt BUILD_DIR=$(CPT_DIR) scripts/expect_failures.sh $(CPT_DIR)

integration-figures-cpt:
	$(CPT_MAKE) integration-figures SIGNOFF_REPORT=build/signoff/gsb_cpt/report.json
