# gsb_1g0: release 1.1's function at 1.0 GHz, built by the released stages beside release 1.0

GRADE_DIR := build/gsb_1g0
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(MENDED_PATCHES) $(sort $(wildcard flow/gsb_1g0/*.patch))
GRADE_SIGNOFF := signoff run signoff/gsb_1g0.toml
# the grade signs off beside release 1.0 in make signoff, so its checks take a share of the cores
GRADE_JOBS ?= 6
GRADE_MAKE := $(MAKE) --no-print-directory LEVEL=gsb_1g0 BLOCK_DIR=$(GRADE_DIR) DESIGN_JSON=flow/gsb_1g0/design.json \
  LEVEL_FLOORPLAN_INPUTS=$(BLOCK_DIR)/2_floorplan.odb
.PHONY: integration-figures-1g0 check-floorplan-1g0 test-flow-checks-1g0 src-1g0 place-1g0 final-1g0 views-1g0 bench-1g0 early-1g0 signoff-1g0 record-1g0 release-1g0

# release 1.1's sources with the crossing's mend: the released RTL, model and bench with the patches of ECO 1 and
# ECO 2, in a copy of the grade's own
$(GRADE_DIR)/hash/src: $(ECO1_COPIED) $(GRADE_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_COPIED) $(GRADE_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(GRADE_SRC)/applied: $(GRADE_DIR)/hash/src
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp --parents $(ECO1_COPIED) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	sha256sum $(ECO1_COPIED) $(GRADE_PATCHES) > $@
src-1g0: $(GRADE_SRC)/applied

# the stages, from synthesis at 1000 ps on release 1.0's floorplan
place-1g0: $(GRADE_SRC)/applied $(BLOCK_DIR)/2_floorplan.odb
	$(GRADE_MAKE) place

final-1g0: $(GRADE_SRC)/applied $(BLOCK_DIR)/2_floorplan.odb
	$(GRADE_MAKE) final gds

views-1g0: final-1g0 views
	$(GRADE_MAKE) views
	python3 scripts/compare_views.py --new-constraints $(VIEW_DIR) $(GRADE_DIR)/views | tee $(GRADE_DIR)/views/changes.txt

# function checks and the early sign-off of the placed grade, for CI
bench-1g0: $(GRADE_SRC)/applied
	$(GRADE_SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench-1g0 | \
	  tee build/signoff-bench-1g0.log
	@tail -1 build/signoff-bench-1g0.log | grep -q "SIGNOFF PARTIAL"

early-1g0: place-1g0
	$(GRADE_SIGNOFF) -j $(GRADE_JOBS) --early $(GRADE_DIR)/3_place.odb --out build/signoff/early-1g0 | tee build/signoff-early-1g0.log
	@tail -1 build/signoff-early-1g0.log | grep -q "SIGNOFF PARTIAL"

# the whole sign-off of the grade, then the own checks on its final database and its RTL
signoff-1g0: final-1g0 $(BLOCK_DIR)/6_final.odb
	$(GRADE_SIGNOFF) -j $(GRADE_JOBS) --out build/signoff/gsb_1g0 | tee build/signoff-gsb_1g0.log
	$(MAKE) check-targets TARGET_DB=$(GRADE_DIR)/6_final.odb
	bash scripts/scan_shift.sh $(GRADE_DIR)/6_final.odb $(GRADE_DIR)/scan_chains.tsv build/scan-1g0
	bash tests/fourstate/run.sh $(GRADE_SRC) build/fourstate-1g0
	bash tests/targets_expect_failure.sh $(GRADE_DIR)/6_final.odb build/targets-cases-1g0
	bash tests/scan/expect_failure.sh $(GRADE_DIR)/6_final.odb $(GRADE_DIR)/scan_chains.tsv build/scan-cases-1g0
	@tail -1 build/signoff-gsb_1g0.log | grep -qE "SIGNOFF (PASS|OPEN)"

record-1g0: final-1g0
	$(GRADE_SIGNOFF) -j $(GRADE_JOBS) --record --out build/signoff/record-1g0 | tee build/signoff-record-1g0.log

release-1g0: final-1g0
	$(GRADE_SIGNOFF) -j $(GRADE_JOBS) --release --out build/signoff/release-1g0 | tee build/signoff-release-1g0.log
	@tail -1 build/signoff-release-1g0.log | grep -q "SIGNOFF PASS"

# any stage of the grade, such as 1g0-global_route
1g0-%: $(GRADE_SRC)/applied $(BLOCK_DIR)/2_floorplan.odb
	$(GRADE_MAKE) $*

# the placed grade held to the floorplan and scan targets, with release 1.0's outline
check-floorplan-1g0: place-1g0
	LEVEL=gsb_1g0 BUILD_DIR=$(GRADE_DIR) CHECK_DB=$(GRADE_DIR)/3_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | \
	  tee $(GRADE_DIR)/logs/check_floorplan.log | grep -E '^(FAIL|PASS|check|Error)'

test-flow-checks-1g0: place-1g0
	LEVEL=gsb_1g0 BUILD_DIR=$(GRADE_DIR) scripts/expect_failures.sh $(GRADE_DIR)

# figures of the integration notes for the grade, from its final database, views and sign-off run
integration-figures-1g0:
	$(GRADE_MAKE) integration-figures SIGNOFF_REPORT=build/signoff/gsb_1g0/report.json
