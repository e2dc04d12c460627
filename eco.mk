# ECO 1: saturating replay counters, made on the released final database of gsb

ECO1_DIR := build/gsb_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := $(DESIGN_FILES) design.json model/gsb_ref_pkg.sv model/fakeregfile_64x64.sv model/icg_cell_models.sv \
  tb/gsb_tb.sv tests/fourstate/gsb_fourstate_tb.sv
ECO1_FILES := $(addprefix $(ECO1_SRC)/,$(DESIGN_FILES))
ECO1_SIGNOFF := signoff run signoff/gsb_eco1.toml
.PHONY: eco1-src eco1-synth eco1 eco1-views signoff-eco1 record-eco1 release-eco1 formal-eco1 test-formal-eco1 \
  test-frozen-except \
  bench-eco1

# a stage of the ECO reruns only when the content of one of its inputs changes
define eco1_hash
$(ECO1_DIR)/hash/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

define eco1_stage
@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
@start=$$(date +%s); $(2) 2>&1 | tee $(ECO1_DIR)/logs/$(1).log > /dev/null || \
  { tail -20 $(ECO1_DIR)/logs/$(1).log; exit 1; }; \
  echo $$(( $$(date +%s) - start )) > $(ECO1_DIR)/reports/$(1).seconds; \
  echo "eco1 $(1): $$(cat $(ECO1_DIR)/reports/$(1).seconds) s"
endef

# patched copy of the released RTL, model and bench
$(eval $(call eco1_hash,src,$(ECO1_COPIED) $(ECO1_PATCHES)))
$(ECO1_SRC)/applied: $(ECO1_DIR)/hash/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	sha256sum $(ECO1_COPIED) $(ECO1_PATCHES) > $@
eco1-src: $(ECO1_SRC)/applied

# synthesis of the patched RTL with the released script
$(eval $(call eco1_hash,synth,$(ECO1_SRC)/applied $(LIBRARY) flow/synth.tcl))
$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/hash/synth
	$(call eco1_stage,1_synth,BUILD_DIR=$(ECO1_DIR) DESIGN_FILES="$(ECO1_FILES)" yosys -c flow/synth.tcl)
	@python3 scripts/check_withdrawn.py $@
eco1-synth: $(ECO1_DIR)/1_synth.v

# fan-in cones of the counter registers in the patched netlist
$(eval $(call eco1_hash,cone,$(ECO1_DIR)/1_synth.v $(SESSION) eco/eco1/cone.tcl))
$(ECO1_DIR)/eco1_cone.txt: $(ECO1_DIR)/hash/cone
	$(call eco1_stage,eco1_cone,BUILD_DIR=$(ECO1_DIR) ECO_NETLIST=$(ECO1_DIR)/1_synth.v ECO_CONE=$@ \
	  $(OPENROAD) eco/eco1/cone.tcl)

# the released final database with the old cones replaced, placed, repaired and globally routed
$(eval $(call eco1_hash,patch,$(BLOCK_DIR)/6_final.odb $(ECO1_DIR)/eco1_cone.txt $(SESSION) flow/lib/scan.tcl \
  flow/lib/clocks.tcl eco/eco1/patch.tcl))
$(ECO1_DIR)/5_eco_place.odb: $(ECO1_DIR)/hash/patch
	$(call eco1_stage,eco1_patch,CORNERS="$(HOLD_CORNERS)" BUILD_DIR=$(ECO1_DIR) ECO_START=$(BLOCK_DIR)/6_final.odb \
	  ECO_CONE=$(ECO1_DIR)/eco1_cone.txt $(OPENROAD) eco/eco1/patch.tcl)
$(ECO1_DIR)/5_eco.guide $(ECO1_DIR)/5_eco_nets.txt $(ECO1_DIR)/5_eco_cells.txt $(ECO1_DIR)/eco1_removed.txt: \
  $(ECO1_DIR)/5_eco_place.odb

# detailed route of the changed nets, with the route stage of the routed repair
$(eval $(call eco1_hash,route,$(ECO1_DIR)/5_eco_place.odb $(ECO1_DIR)/5_eco.guide $(ECO1_DIR)/5_eco_nets.txt \
  $(ECO1_DIR)/5_eco_cells.txt $(SESSION) flow/lib/scan.tcl flow/lib/clocks.tcl flow/stages/eco_route.tcl))
$(ECO1_DIR)/5_eco.odb: $(ECO1_DIR)/hash/route
	$(call eco1_stage,5_eco,CORNERS="$(HOLD_CORNERS)" BUILD_DIR=$(ECO1_DIR) ROUTE_SLOT_NAMES="$(ROUTE_SLOT)" scripts/route_slot.sh $(OPENROAD) \
	  flow/stages/eco_route.tcl)

# fill, final database and extraction, with the released final stage
$(eval $(call eco1_hash,final,$(ECO1_DIR)/5_eco.odb $(SESSION) flow/lib/scan.tcl flow/lib/clocks.tcl \
  flow/stages/final.tcl))
$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/hash/final
	$(call eco1_stage,6_final,CORNERS="$(HOLD_CORNERS)" BUILD_DIR=$(ECO1_DIR) FINAL_SOURCE=5_eco.odb \
	  $(OPENROAD) flow/stages/final.tcl)
$(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.v $(ECO1_DIR)/6_final.spef: $(ECO1_DIR)/6_final.odb

$(eval $(call eco1_hash,final_image,$(ECO1_DIR)/6_final.def scripts/layout_image.py))
$(ECO1_DIR)/6_final.png: $(ECO1_DIR)/hash/final_image
	$(call eco1_stage,6_image,$(PYTHON_EXE) scripts/layout_image.py $(ECO1_DIR)/6_final.def $@ routed)

$(eval $(call eco1_hash,gds,$(ECO1_DIR)/6_final.def $(STREAM_LEFS) $(STREAM_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt))
$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/hash/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO1_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO1_DIR)
	$(call eco1_stage,6_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gsb -rd in_def=$(ECO1_DIR)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO1_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# the list of removed cells in the sign-off configuration must be the one that the patch removed
ECO1_EXCEPT := build/eco1_except.txt
$(ECO1_EXCEPT): $(ECO1_DIR)/eco1_removed.txt signoff/gsb_eco1.toml
	python3 scripts/frozen_except.py signoff/gsb_eco1.toml $(ECO1_DIR)/eco1_removed.txt > $@

# the area and layers that the ECO touched, for the integration notes
$(ECO1_DIR)/reports/eco1_extent.txt: $(ECO1_DIR)/6_final.odb eco/eco1/extent.tcl
	BUILD_DIR=$(ECO1_DIR) $(OPENROAD) eco/eco1/extent.tcl > $(ECO1_DIR)/logs/eco1_extent.log 2>&1 || \
	  { tail -20 $(ECO1_DIR)/logs/eco1_extent.log; exit 1; }
	grep -E '^(M[0-9]|[0-9]+ cells)' $(ECO1_DIR)/logs/eco1_extent.log | tee $@

# the changed cells over the kept ones
$(ECO1_DIR)/6_final_eco1.png: $(ECO1_DIR)/6_final.def $(ECO1_DIR)/5_eco_cells.txt eco/eco1/picture.py
	$(PYTHON_EXE) eco/eco1/picture.py $(ECO1_DIR)/6_final.def $(ECO1_DIR)/5_eco_cells.txt $@

eco1: $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final_eco1.png $(ECO1_DIR)/6_final.png $(ECO1_DIR)/6_final.gds $(ECO1_EXCEPT) \
  $(ECO1_DIR)/reports/eco1_extent.txt

# hand-off views of an ECO's final database, each corner's timing model in a session of its own, and what the top
# must take again: those views against the views of the release that the ECO was made on
# $(1) the ECO (eco1, eco2), $(2) its build folder, $(3) the settings of its sessions, $(4) the files that its sessions
# read, $(5) the target of the views that it is compared with, $(6) their folder, $(7) options of the comparison
define eco_views
$$(eval $$(call $(1)_hash,abstract,$(2)/6_final.odb $(4) flow/stages/abstract.tcl))
$(2)/views/gsb.lef: $(2)/hash/abstract
	@mkdir -p $(2)/views
	$$(call $(1)_stage,7_abstract,$(3) BUILD_DIR=$(2) $$(OPENROAD) flow/stages/abstract.tcl)
$$(foreach corner,$$(VIEW_CORNERS),$$(eval $$(call $(1)_hash,timing_model_$$(corner),$(2)/6_final.odb \
  $(2)/6_final.spef $(4) flow/stages/timing_model.tcl)))
$(2)/views/gsb_%.lib: $(2)/hash/timing_model_%
	@mkdir -p $(2)/views
	$$(call $(1)_stage,7_timing_model_$$*,$(3) BUILD_DIR=$(2) CORNERS=$$* $$(OPENROAD) flow/stages/timing_model.tcl)
$$(eval $$(call $(1)_hash,netlist_view,$(2)/6_final.odb $(2)/6_final.spef $(4) flow/stages/netlist_view.tcl))
$(2)/views/gsb.v: $(2)/hash/netlist_view
	@mkdir -p $(2)/views
	$$(call $(1)_stage,7_netlist_view,$(3) BUILD_DIR=$(2) $$(OPENROAD) flow/stages/netlist_view.tcl)
$(2)/views/gsb_pg.v $$(foreach corner,$$(VIEW_CORNERS),$(2)/views/gsb_$$(corner).spef): $(2)/views/gsb.v
$$(foreach mode,$$(VIEW_MODES),$$(eval $$(call $(1)_hash,sdc_view_$$(mode),$(2)/6_final.odb $(4) \
  flow/stages/sdc_view.tcl)))
$(2)/views/gsb_%.sdc: $(2)/hash/sdc_view_%
	@mkdir -p $(2)/views
	$$(call $(1)_stage,7_sdc_view_$$*,$(3) BUILD_DIR=$(2) MODE=$$* $$(OPENROAD) flow/stages/sdc_view.tcl)
$(2)/views/gsb.gds: $(2)/6_final.gds
	@mkdir -p $(2)/views
	cp $$< $$@

$(1)_VIEW_FILES := $(2)/views/gsb.lef $$(foreach corner,$$(VIEW_CORNERS),$(2)/views/gsb_$$(corner).lib \
  $(2)/views/gsb_$$(corner).spef) $(2)/views/gsb.v $(2)/views/gsb_pg.v \
  $$(foreach mode,$$(VIEW_MODES),$(2)/views/gsb_$$(mode).sdc) $(2)/views/gsb.gds
$(2)/views/changes.txt: $(5) $$($(1)_VIEW_FILES) scripts/compare_views.py
	python3 scripts/compare_views.py $(7) $(6) $(2)/views | tee $$@

$(1)-views: $$($(1)_VIEW_FILES) $(2)/views/changes.txt
endef

# release 1.1's views against release 1.0's
ECO1_VIEWS := $(ECO1_DIR)/views
$(eval $(call eco_views,eco1,$(ECO1_DIR),,$(SESSION),views,$(VIEW_DIR)))

# the ECO's sign-off, then the own checks on its final database and its patched RTL
signoff-eco1: eco1
	$(ECO1_SIGNOFF) -j 12 --out build/signoff/gsb_eco1 | tee build/signoff-gsb_eco1.log
	$(MAKE) check-targets TARGET_DB=$(ECO1_DIR)/6_final.odb
	bash scripts/scan_shift.sh $(ECO1_DIR)/6_final.odb $(BLOCK_DIR)/scan_chains.tsv build/scan-eco1
	bash tests/fourstate/run.sh $(ECO1_SRC) build/fourstate-eco1
	bash tests/targets_expect_failure.sh $(ECO1_DIR)/6_final.odb build/targets-cases-eco1
	bash tests/scan/expect_failure.sh $(ECO1_DIR)/6_final.odb $(BLOCK_DIR)/scan_chains.tsv build/scan-cases-eco1
	$(MAKE) formal-eco1 test-formal-eco1
	@tail -1 build/signoff-gsb_eco1.log | grep -qE "SIGNOFF (PASS|OPEN)"

record-eco1: eco1
	$(ECO1_SIGNOFF) -j 12 --record --out build/signoff/record-eco1 | tee build/signoff-record-eco1.log

release-eco1: eco1
	$(ECO1_SIGNOFF) -j 12 --release --out build/signoff/release-eco1 | tee build/signoff-release-eco1.log
	@tail -1 build/signoff-release-eco1.log | grep -q "SIGNOFF PASS"

# the ECO's function checks on the patched copy, for CI
bench-eco1: $(ECO1_SRC)/applied
	$(ECO1_SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco1-bench | \
	  tee build/signoff-eco1-bench.log
	@tail -1 build/signoff-eco1-bench.log | grep -q "SIGNOFF PARTIAL"

# saturation proof of the replay counters on the patched copy, and its counterexamples on the released and mutated
# counters
formal-eco1: $(ECO1_SRC)/applied
	bash tests/formal/eco1.sh . build/formal-eco1

test-formal-eco1: $(ECO1_SRC)/applied
	bash tests/formal/eco1_expect_failure.sh . build/formal-eco1-cases

# the removed-cell comparison must fail on a list that names a cell the configuration does not except
test-frozen-except:
	@if result=$$(python3 scripts/frozen_except.py signoff/gsb_eco1.toml tests/cases/eco1/removed_unlisted.txt); then \
	  echo "FAIL unlisted_removed_cell: the comparison passed ($$result)"; exit 1; \
	else \
	  echo "PASS unlisted_removed_cell: failed as expected ($$result)"; \
	fi
