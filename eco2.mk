# ECO 2: the configuration crossing restarts cleanly after a reset of either side, made on release 1.1's final
# database

ECO2_DIR := build/gsb_eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
# release 1.1's sources with ECO 2's patches on top, the sources of every level built from release 1.1
MENDED_PATCHES := $(ECO1_PATCHES) $(ECO2_PATCHES)
ECO2_FILES := $(addprefix $(ECO2_SRC)/,$(DESIGN_FILES))
ECO2_SIGNOFF := signoff run signoff/gsb_eco2.toml
.PHONY: eco2-src eco2-synth bench-eco2 fourstate-eco2 test-fourstate-eco2

$(ECO2_DIR)/hash/src: $(ECO1_COPIED) $(MENDED_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_COPIED) $(MENDED_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(ECO2_SRC)/applied: $(ECO2_DIR)/hash/src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO1_COPIED) $(ECO2_SRC)/
	for patch in $(MENDED_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	sha256sum $(ECO1_COPIED) $(MENDED_PATCHES) > $@
eco2-src: $(ECO2_SRC)/applied

$(ECO2_DIR)/hash/synth: $(ECO2_SRC)/applied $(LIBRARY) flow/synth.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_SRC)/applied $(LIBRARY) flow/synth.tcl > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(ECO2_DIR)/1_synth.v: $(ECO2_DIR)/hash/synth
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	BUILD_DIR=$(ECO2_DIR) DESIGN_FILES="$(ECO2_FILES)" yosys -c flow/synth.tcl > $(ECO2_DIR)/logs/1_synth.log 2>&1 || \
	  { tail -20 $(ECO2_DIR)/logs/1_synth.log; exit 1; }
	@python3 scripts/check_withdrawn.py $@
eco2-synth: $(ECO2_DIR)/1_synth.v

# the ECO's function checks on the patched copy, for CI
bench-eco2: $(ECO2_SRC)/applied
	$(ECO2_SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco2-bench | \
	  tee build/signoff-eco2-bench.log
	@tail -1 build/signoff-eco2-bench.log | grep -q "SIGNOFF PARTIAL"

# the four-state simulation of the patched copy, and its power-up order on release 1.1's crossing, which must fail
UNMENDED_SRC := build/fourstate-eco2-unmended/src
UNMENDED_PATCHES := $(ECO1_PATCHES) $(filter-out eco/eco2/rtl.patch,$(ECO2_PATCHES))
fourstate-eco2: $(ECO2_SRC)/applied
	bash tests/fourstate/run.sh $(ECO2_SRC) build/fourstate-eco2

test-fourstate-eco2: $(ECO1_COPIED) $(UNMENDED_PATCHES)
	rm -rf $(UNMENDED_SRC)
	mkdir -p $(UNMENDED_SRC)
	cp --parents $(ECO1_COPIED) $(UNMENDED_SRC)/
	for patch in $(UNMENDED_PATCHES); do patch -s -d $(UNMENDED_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	@if bash tests/fourstate/run.sh $(UNMENDED_SRC) build/fourstate-eco2-unmended/run > /dev/null; then \
	  echo "FAIL release_1.1_crossing: the four-state simulation passed"; exit 1; \
	else \
	  echo "PASS release_1.1_crossing: failed as expected ($$(grep -m1 '^FOURSTATE FAIL' build/fourstate-eco2-unmended/run/sim.log))"; \
	fi

# a stage of the ECO reruns only when the content of one of its inputs changes
define eco2_hash
$(ECO2_DIR)/hash/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

define eco2_stage
@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
@start=$$(date +%s); $(2) 2>&1 | tee $(ECO2_DIR)/logs/$(1).log > /dev/null || \
  { tail -20 $(ECO2_DIR)/logs/$(1).log; exit 1; }; \
  echo $$(( $$(date +%s) - start )) > $(ECO2_DIR)/reports/$(1).seconds; \
  echo "eco2 $(1): $$(cat $(ECO2_DIR)/reports/$(1).seconds) s"
endef

# the released stages source flow/$(LEVEL)/setup.tcl, so the ECO's sessions name their own setup, which reads
# constraints/gsb_eco2.sdc, by a path from flow/
ECO2_LEVEL := ../eco/eco2
ECO2_SESSION := $(SESSION) eco/eco2/setup.tcl constraints/gsb_eco2.sdc
ECO2_START := $(ECO1_DIR)/6_final.odb
ECO2_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_*.lib*))
.PHONY: eco2-cone eco2-place eco2-route eco2-final eco2-gds eco2 signoff-eco2 record-eco2 test-eco2-registers

# registers whose next state differs from release 1.1's netlist, which must be the crossing's expected set
$(eval $(call eco2_hash,registers,$(ECO1_DIR)/1_synth.v $(ECO2_DIR)/1_synth.v eco/eco2/registers.py $(ECO2_LIBERTY)))
$(ECO2_DIR)/eco2_registers.txt: $(ECO2_DIR)/hash/registers
	$(call eco2_stage,eco2_registers,python3 eco/eco2/registers.py $(ECO1_DIR)/1_synth.v $(ECO2_DIR)/1_synth.v $@ \
	  $(ECO2_LIBERTY))

# the comparison must fail where more than the crossing changed, as against release 1.0's netlist, which lacks ECO 1
test-eco2-registers: $(BLOCK_DIR)/1_synth.v $(ECO2_DIR)/1_synth.v
	@mkdir -p build/eco2-registers-case
	@if result=$$(python3 eco/eco2/registers.py $(BLOCK_DIR)/1_synth.v $(ECO2_DIR)/1_synth.v \
	    build/eco2-registers-case/registers.txt $(ECO2_LIBERTY) 2>&1); then \
	  echo "FAIL release_1.0_netlist: the comparison passed ($$result)"; exit 1; \
	else \
	  echo "PASS release_1.0_netlist: failed as expected ($$(echo "$$result" | grep -m1 Verification))"; \
	fi

# their fan-in cones in the patched netlist
$(eval $(call eco2_hash,cone,$(ECO2_DIR)/1_synth.v $(ECO2_DIR)/eco2_registers.txt $(ECO2_SESSION) eco/eco2/cone.tcl))
$(ECO2_DIR)/eco2_cone.txt: $(ECO2_DIR)/hash/cone
	$(call eco2_stage,eco2_cone,LEVEL=$(ECO2_LEVEL) BUILD_DIR=$(ECO2_DIR) ECO_NETLIST=$(ECO2_DIR)/1_synth.v \
	  ECO_REGISTERS=$(ECO2_DIR)/eco2_registers.txt ECO_CONE=$@ $(OPENROAD) eco/eco2/cone.tcl)
eco2-cone: $(ECO2_DIR)/eco2_cone.txt

# release 1.1's final database with the old cones replaced and the new flops on the cfg_clk tree, placed, repaired
# and globally routed
$(eval $(call eco2_hash,patch,$(ECO2_START) $(ECO2_DIR)/eco2_cone.txt $(ECO2_SESSION) flow/lib/scan.tcl \
  flow/lib/clocks.tcl eco/eco2/scan.tcl eco/eco2/patch.tcl))
$(ECO2_DIR)/5_eco_place.odb: $(ECO2_DIR)/hash/patch
	$(call eco2_stage,eco2_patch,LEVEL=$(ECO2_LEVEL) CORNERS="$(HOLD_CORNERS)" BUILD_DIR=$(ECO2_DIR) \
	  ECO_START=$(ECO2_START) ECO_CONE=$(ECO2_DIR)/eco2_cone.txt $(OPENROAD) eco/eco2/patch.tcl)
$(ECO2_DIR)/5_eco.guide $(ECO2_DIR)/5_eco_nets.txt $(ECO2_DIR)/5_eco_cells.txt $(ECO2_DIR)/eco2_removed.txt \
  $(ECO2_DIR)/scan_chains.tsv: $(ECO2_DIR)/5_eco_place.odb
eco2-place: $(ECO2_DIR)/5_eco_place.odb

# detailed route of the changed nets, with the route stage of the routed repair
$(eval $(call eco2_hash,route,$(ECO2_DIR)/5_eco_place.odb $(ECO2_DIR)/5_eco.guide $(ECO2_DIR)/5_eco_nets.txt \
  $(ECO2_DIR)/5_eco_cells.txt $(ECO2_SESSION) flow/lib/scan.tcl flow/lib/clocks.tcl flow/stages/eco_route.tcl))
$(ECO2_DIR)/5_eco.odb: $(ECO2_DIR)/hash/route
	$(call eco2_stage,5_eco,LEVEL=$(ECO2_LEVEL) CORNERS="$(HOLD_CORNERS)" BUILD_DIR=$(ECO2_DIR) \
	  ROUTE_SLOT_NAMES="$(ROUTE_SLOT)" scripts/route_slot.sh $(OPENROAD) flow/stages/eco_route.tcl)
eco2-route: $(ECO2_DIR)/5_eco.odb

# fill, final database and extraction, with the released final stage
$(eval $(call eco2_hash,final,$(ECO2_DIR)/5_eco.odb $(ECO2_SESSION) flow/lib/scan.tcl flow/lib/clocks.tcl \
  flow/stages/final.tcl))
$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/hash/final
	$(call eco2_stage,6_final,LEVEL=$(ECO2_LEVEL) CORNERS="$(HOLD_CORNERS)" BUILD_DIR=$(ECO2_DIR) \
	  FINAL_SOURCE=5_eco.odb $(OPENROAD) flow/stages/final.tcl)
$(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v $(ECO2_DIR)/6_final.spef: $(ECO2_DIR)/6_final.odb
eco2-final: $(ECO2_DIR)/6_final.odb

$(eval $(call eco2_hash,gds,$(ECO2_DIR)/6_final.def $(STREAM_LEFS) $(STREAM_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt))
$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/hash/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO2_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO2_DIR)
	$(call eco2_stage,6_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gsb -rd in_def=$(ECO2_DIR)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO2_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
eco2-gds: $(ECO2_DIR)/6_final.gds

# the cells excepted in the sign-off configuration must be those that the patch removed and the new flops, which
# the frozen clock tree counts as added sinks
$(ECO2_DIR)/eco2_excepted.txt: $(ECO2_DIR)/eco2_removed.txt $(ECO2_DIR)/eco2_registers.txt
	{ cat $(ECO2_DIR)/eco2_removed.txt; awk '$$1 == "added" {print $$2}' $(ECO2_DIR)/eco2_registers.txt; } | sort > $@

ECO2_EXCEPT := build/eco2_except.txt
$(ECO2_EXCEPT): $(ECO2_DIR)/eco2_excepted.txt signoff/gsb_eco2.toml
	python3 scripts/frozen_except.py signoff/gsb_eco2.toml $(ECO2_DIR)/eco2_excepted.txt > $@

# the area and layers that the ECO touched, and the changed cells over the kept ones, with ECO 1's scripts
$(ECO2_DIR)/reports/eco2_extent.txt: $(ECO2_DIR)/6_final.odb eco/eco1/extent.tcl
	BUILD_DIR=$(ECO2_DIR) $(OPENROAD) eco/eco1/extent.tcl > $(ECO2_DIR)/logs/eco2_extent.log 2>&1 || \
	  { tail -20 $(ECO2_DIR)/logs/eco2_extent.log; exit 1; }
	grep -E '^(M[0-9]|[0-9]+ cells)' $(ECO2_DIR)/logs/eco2_extent.log | tee $@

# the picture compares names without the database's escapes, which the new flops' names carry
$(ECO2_DIR)/6_final_eco2.png: $(ECO2_DIR)/6_final.def $(ECO2_DIR)/5_eco_cells.txt eco/eco1/picture.py
	$(PYTHON_EXE) eco/eco1/picture.py $(ECO2_DIR)/6_final.def <(tr -d '\\' < $(ECO2_DIR)/5_eco_cells.txt) $@

eco2: $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.gds $(ECO2_EXCEPT) $(ECO2_DIR)/reports/eco2_extent.txt \
  $(ECO2_DIR)/6_final_eco2.png

# release 1.3's views against release 1.1's. the new crossing's constraint changes the constraints of each mode
.PHONY: eco2-views
$(eval $(call eco_views,eco2,$(ECO2_DIR),LEVEL=$(ECO2_LEVEL),$(ECO2_SESSION),eco1-views,$(ECO1_VIEWS),--new-constraints))

# the ECO's sign-off, then the own checks on its final database and its patched RTL
signoff-eco2: eco2
	$(ECO2_SIGNOFF) -j 8 --out build/signoff/gsb_eco2 | tee build/signoff-gsb_eco2.log
	$(MAKE) check-targets TARGET_DB=$(ECO2_DIR)/6_final.odb
	bash scripts/scan_shift.sh $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/scan_chains.tsv build/scan-eco2
	bash tests/targets_expect_failure.sh $(ECO2_DIR)/6_final.odb build/targets-cases-eco2
	bash tests/scan/expect_failure.sh $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/scan_chains.tsv build/scan-cases-eco2
	$(MAKE) fourstate-eco2 test-fourstate-eco2 formal-eco2 test-formal-eco2 test-eco2-registers
	@tail -1 build/signoff-gsb_eco2.log | grep -qE "SIGNOFF (PASS|OPEN)"

record-eco2: eco2
	$(ECO2_SIGNOFF) -j 8 --record --out build/signoff/record-eco2 | tee build/signoff-record-eco2.log

# proofs of the mend on the patched copy, with ECO 1's proofs again, and their counterexamples on the unmended and
# mutated crossing
.PHONY: formal-eco2 test-formal-eco2
formal-eco2: $(ECO2_SRC)/applied
	bash tests/formal/eco2.sh . build/formal-eco2

test-formal-eco2: $(ECO2_SRC)/applied
	bash tests/formal/eco2_expect_failure.sh . build/formal-eco2-cases
