SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
PYTHON_EXE ?= python3
.PHONY: all synth floorplan scan global_place stitch repair place image cts global_route route eco final gds views ci-flow check-floorplan check-netlist \
  test-flow-checks early clean-flow FORCE

all: place

# design
DESIGN_JSON ?= design.json
BLOCK_DIR ?= build/gsb
export BUILD_DIR := $(BLOCK_DIR)
export DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ifeq ($(strip $(DESIGN_FILES)),)
$(error no RTL files listed under "files" in $(DESIGN_JSON))
endif

# a derivative level runs the released stages with its own setup, constraints and stage hooks, which then join
# every stage's inputs
LEVEL ?= gsb
export LEVEL
LEVEL_FILES := $(if $(filter-out gsb,$(LEVEL)),flow/$(LEVEL)/setup.tcl $(wildcard constraints/$(LEVEL).sdc) \
  constraints/gsb_eco2.sdc constraints/gsb_reset_state.sdc)
# the route slot of the level's detailed routes (scripts/route_slot.sh): the released chain of levels has one, and the
# derivative levels share the other
ROUTE_SLOT := $(if $(filter gsb,$(LEVEL)),released,derivative)
# a hook file of a derivative level is an input of its own stage alone
level_hook = $(if $(filter-out gsb,$(LEVEL)),$(wildcard flow/$(LEVEL)/$(1).tcl))

OPENROAD := openroad -no_init -exit
LIBRARY := flow/lib/asap7.tcl flow/gsb/setup.tcl $(LEVEL_FILES)
SESSION := $(LIBRARY) flow/lib/session.tcl flow/lib/report.tcl flow/lib/checks.tcl constraints/gsb.sdc

# a stage reruns only when the content of one of its inputs changes, because its hash file is rewritten only then
# and its output depends on that file alone
define stage_hash
$(BLOCK_DIR)/hash/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

define run_stage
@mkdir -p $(BLOCK_DIR)/logs $(BLOCK_DIR)/reports
@start=$$(date +%s); $(2) 2>&1 | tee $(BLOCK_DIR)/logs/$(1).log > /dev/null || \
  { tail -20 $(BLOCK_DIR)/logs/$(1).log; exit 1; }; \
  echo $$(( $$(date +%s) - start )) > $(BLOCK_DIR)/reports/$(1).seconds; \
  echo "$(1): $$(cat $(BLOCK_DIR)/reports/$(1).seconds) s"
endef

# synthesis
$(eval $(call stage_hash,synth,$(DESIGN_JSON) $(DESIGN_FILES) $(LIBRARY) flow/synth.tcl))
$(BLOCK_DIR)/1_synth.v: $(BLOCK_DIR)/hash/synth
	$(call run_stage,1_synth,yosys -c flow/synth.tcl)
	@python3 scripts/check_withdrawn.py $@
synth: $(BLOCK_DIR)/1_synth.v

# floorplan, power grid and scan flops
$(eval $(call stage_hash,floorplan,$(BLOCK_DIR)/1_synth.v $(SESSION) flow/stages/floorplan.tcl flow/gsb/floorplan.tcl \
  flow/gsb/pdn.tcl $(call level_hook,floorplan) $(call level_hook,pdn) $(LEVEL_FLOORPLAN_INPUTS)))
$(BLOCK_DIR)/2_floorplan.odb: $(BLOCK_DIR)/hash/floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) flow/stages/floorplan.tcl)
floorplan: $(BLOCK_DIR)/2_floorplan.odb

$(eval $(call stage_hash,scan,$(BLOCK_DIR)/2_floorplan.odb $(SESSION) flow/lib/scan.tcl flow/stages/scan.tcl))
$(BLOCK_DIR)/2_scan.odb: $(BLOCK_DIR)/hash/scan
	$(call run_stage,2_scan,$(OPENROAD) flow/stages/scan.tcl)
scan: $(BLOCK_DIR)/2_scan.odb

# placement
$(eval $(call stage_hash,global_place,$(BLOCK_DIR)/2_scan.odb $(SESSION) flow/stages/global_place.tcl $(call level_hook,global_place)))
$(BLOCK_DIR)/3_gpl.odb: $(BLOCK_DIR)/hash/global_place
	$(call run_stage,3_gpl,$(OPENROAD) flow/stages/global_place.tcl)
global_place: $(BLOCK_DIR)/3_gpl.odb

$(eval $(call stage_hash,stitch,$(BLOCK_DIR)/3_gpl.odb $(SESSION) flow/lib/scan.tcl flow/stages/stitch.tcl))
$(BLOCK_DIR)/3_stitch.odb: $(BLOCK_DIR)/hash/stitch
	$(call run_stage,3_stitch,$(OPENROAD) flow/stages/stitch.tcl)
stitch: $(BLOCK_DIR)/3_stitch.odb

$(eval $(call stage_hash,repair,$(BLOCK_DIR)/3_stitch.odb $(SESSION) flow/stages/repair.tcl $(call level_hook,repair)))
$(BLOCK_DIR)/3_repair.odb: $(BLOCK_DIR)/hash/repair
	$(call run_stage,3_repair,$(OPENROAD) flow/stages/repair.tcl)
repair: $(BLOCK_DIR)/3_repair.odb

$(eval $(call stage_hash,place,$(BLOCK_DIR)/3_repair.odb $(SESSION) flow/stages/detail_place.tcl $(call level_hook,detail_place)))
$(BLOCK_DIR)/3_place.odb: $(BLOCK_DIR)/hash/place
	$(call run_stage,3_place,$(OPENROAD) flow/stages/detail_place.tcl)
place: $(BLOCK_DIR)/3_place.odb image $(BLOCK_DIR)/reports/m6_columns.txt

$(eval $(call stage_hash,image,$(BLOCK_DIR)/3_place.odb scripts/layout_image.py))
$(BLOCK_DIR)/3_place.png: $(BLOCK_DIR)/hash/image
	$(call run_stage,3_image,$(PYTHON_EXE) scripts/layout_image.py $(BLOCK_DIR)/3_place.def $@)
image: $(BLOCK_DIR)/3_place.png

# M6 use over each macro column, for the floorplan document
$(BLOCK_DIR)/reports/m6_columns.txt: $(BLOCK_DIR)/3_place.odb scripts/m6_columns.tcl
	CHECK_DB=$(BLOCK_DIR)/3_place.odb CHECK_OUTPUT=$@ $(OPENROAD) scripts/m6_columns.tcl > $(BLOCK_DIR)/logs/m6_columns.log 2>&1

# clock trees
# stages from the tree on repair hold, so their sessions load the fast corner beside the slow one
HOLD_CORNERS := ss ff
$(eval $(call stage_hash,cts,$(BLOCK_DIR)/3_place.odb $(SESSION) flow/lib/scan.tcl flow/lib/clocks.tcl flow/gsb/clock.tcl \
  flow/stages/cts.tcl $(call level_hook,cts)))
$(BLOCK_DIR)/4_cts.odb: $(BLOCK_DIR)/hash/cts
	$(call run_stage,4_cts,CORNERS="$(HOLD_CORNERS)" $(OPENROAD) flow/stages/cts.tcl)
cts: $(BLOCK_DIR)/4_cts.odb

# routing
$(eval $(call stage_hash,global_route,$(BLOCK_DIR)/4_cts.odb $(SESSION) flow/lib/scan.tcl flow/lib/clocks.tcl \
  flow/stages/global_route.tcl $(call level_hook,global_route)))
$(BLOCK_DIR)/5_grt.odb: $(BLOCK_DIR)/hash/global_route
	$(call run_stage,5_grt,CORNERS="$(HOLD_CORNERS)" $(OPENROAD) flow/stages/global_route.tcl)
	@grep -A14 'Final congestion report' $(BLOCK_DIR)/logs/5_grt.log > $(BLOCK_DIR)/reports/5_grt_congestion.txt
	CHECK_DB=$@ CHECK_GUIDES=$(BLOCK_DIR)/5_grt.guide CHECK_OUTPUT=$(BLOCK_DIR)/reports/m6_columns_grt.txt \
	  $(OPENROAD) scripts/m6_columns.tcl > $(BLOCK_DIR)/logs/m6_columns_grt.log 2>&1
global_route: $(BLOCK_DIR)/5_grt.odb

$(eval $(call stage_hash,route,$(BLOCK_DIR)/5_grt.odb $(SESSION) flow/stages/route.tcl $(call level_hook,route)))
$(BLOCK_DIR)/5_route.odb: $(BLOCK_DIR)/hash/route
	$(call run_stage,5_route,ROUTE_SLOT_NAMES="$(ROUTE_SLOT)" scripts/route_slot.sh $(OPENROAD) flow/stages/route.tcl)
route: $(BLOCK_DIR)/5_route.odb

# repair with extracted parasitics on the routed database, and route the changed nets again
$(eval $(call stage_hash,route_spef,$(BLOCK_DIR)/5_route.odb $(SESSION) flow/stages/route_spef.tcl))
$(BLOCK_DIR)/5_route.spef: $(BLOCK_DIR)/hash/route_spef
	$(call run_stage,5_route_spef,$(OPENROAD) flow/stages/route_spef.tcl)

$(eval $(call stage_hash,eco,$(BLOCK_DIR)/5_route.odb $(BLOCK_DIR)/5_route.spef $(SESSION) flow/lib/scan.tcl \
  flow/lib/clocks.tcl flow/lib/eco.tcl flow/stages/eco.tcl $(call level_hook,eco)))
$(BLOCK_DIR)/5_eco_place.odb: $(BLOCK_DIR)/hash/eco
	$(call run_stage,5_eco_place,CORNERS="$(HOLD_CORNERS)" $(OPENROAD) flow/stages/eco.tcl)
$(BLOCK_DIR)/5_eco.guide $(BLOCK_DIR)/5_eco_nets.txt $(BLOCK_DIR)/5_eco_cells.txt: $(BLOCK_DIR)/5_eco_place.odb

$(eval $(call stage_hash,eco_route,$(BLOCK_DIR)/5_eco_place.odb $(BLOCK_DIR)/5_eco.guide $(BLOCK_DIR)/5_eco_nets.txt \
  $(BLOCK_DIR)/5_eco_cells.txt $(SESSION) flow/lib/scan.tcl flow/lib/clocks.tcl flow/stages/eco_route.tcl $(call level_hook,eco_route)))
$(BLOCK_DIR)/5_eco.odb: $(BLOCK_DIR)/hash/eco_route
	$(call run_stage,5_eco,CORNERS="$(HOLD_CORNERS)" ROUTE_SLOT_NAMES="$(ROUTE_SLOT)" scripts/route_slot.sh $(OPENROAD) flow/stages/eco_route.tcl)
$(BLOCK_DIR)/5_eco.spef: $(BLOCK_DIR)/5_eco.odb

# a level's second round of the routed repair (flow/LEVEL/eco2.tcl), on the first round's routed and extracted
# database, whose changed nets alone are routed again, at most 20 iterations an attempt, an attempt that names no new
# net widening the next to the nets within 1 um of its violations
# - the compact outline: threshold-voltage swaps for setup and hold, found in a session of their own, and buffers for
#   slew
# - the grade: a copy of the driver for the far sinks of a leaf over the clock slew goal, and a buffer beside the
#   driver of a net over the slew goal
ECO2_LEVELS := gsb_cpt gsb_1g0
ECO_LAST := $(if $(filter $(ECO2_LEVELS),$(LEVEL)),5_eco2,5_eco)
ECO2_SCRIPT := flow/$(LEVEL)/eco2.tcl
ECO2_INPUTS :=
ECO2_ENV :=
ifeq ($(LEVEL),gsb_cpt)
$(eval $(call stage_hash,eco2_swaps,$(BLOCK_DIR)/5_eco.odb $(BLOCK_DIR)/5_eco.spef $(SESSION) flow/lib/scan.tcl \
  flow/lib/clocks.tcl flow/lib/eco.tcl flow/gsb_cpt/eco2.tcl))
$(BLOCK_DIR)/5_eco2_swaps.txt: $(BLOCK_DIR)/hash/eco2_swaps
	$(call run_stage,5_eco2_swaps,CORNERS="$(HOLD_CORNERS)" ECO2_STEP=swaps $(OPENROAD) flow/gsb_cpt/eco2.tcl)
ECO2_INPUTS := $(BLOCK_DIR)/5_eco2_swaps.txt
ECO2_ENV := ECO2_STEP=place
endif
ifeq ($(ECO_LAST),5_eco2)
$(eval $(call stage_hash,eco2,$(BLOCK_DIR)/5_eco.odb $(BLOCK_DIR)/5_eco.spef $(BLOCK_DIR)/5_eco.guide $(ECO2_INPUTS) $(SESSION) \
  flow/lib/scan.tcl flow/lib/clocks.tcl flow/lib/eco.tcl flow/lib/snapshot.tcl $(ECO2_SCRIPT)))
$(BLOCK_DIR)/5_eco2_place.odb: $(BLOCK_DIR)/hash/eco2
	$(call run_stage,5_eco2_place,CORNERS="$(HOLD_CORNERS)" $(ECO2_ENV) $(OPENROAD) $(ECO2_SCRIPT))
$(BLOCK_DIR)/5_eco2.guide $(BLOCK_DIR)/5_eco2_nets.txt $(BLOCK_DIR)/5_eco2_cells.txt: $(BLOCK_DIR)/5_eco2_place.odb

$(eval $(call stage_hash,eco2_route,$(BLOCK_DIR)/5_eco2_place.odb $(BLOCK_DIR)/5_eco2.guide $(BLOCK_DIR)/5_eco2_nets.txt \
  $(BLOCK_DIR)/5_eco2_cells.txt $(SESSION) flow/lib/scan.tcl flow/lib/clocks.tcl flow/stages/eco_route.tcl))
$(BLOCK_DIR)/5_eco2.odb: $(BLOCK_DIR)/hash/eco2_route
	$(call run_stage,5_eco2,CORNERS="$(HOLD_CORNERS)" ECO_OUT=5_eco2 ECO_ROUTE_ITERATIONS=20 ECO_ROUTE_NEIGHBOURS_UM=1 \
	  ROUTE_SLOT_NAMES="$(ROUTE_SLOT)" scripts/route_slot.sh $(OPENROAD) flow/stages/eco_route.tcl)
endif
eco: $(BLOCK_DIR)/$(ECO_LAST).odb

# fill, final database and extracted timing
# ROUTED_REPAIR=0 finishes the routed database without the repair, whose route does not converge on route-4
ROUTED_REPAIR ?= 1
FINAL_SOURCE := $(if $(filter 1,$(ROUTED_REPAIR)),$(ECO_LAST).odb,5_route.odb)
$(eval $(call stage_hash,final,$(BLOCK_DIR)/$(FINAL_SOURCE) $(SESSION) flow/lib/scan.tcl flow/lib/clocks.tcl \
  flow/stages/final.tcl $(call level_hook,final)))
$(BLOCK_DIR)/6_final.odb: $(BLOCK_DIR)/hash/final
	$(call run_stage,6_final,CORNERS="$(HOLD_CORNERS)" FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) flow/stages/final.tcl)
$(BLOCK_DIR)/6_final.def $(BLOCK_DIR)/6_final.v $(BLOCK_DIR)/6_final.spef: $(BLOCK_DIR)/6_final.odb

$(eval $(call stage_hash,final_image,$(BLOCK_DIR)/6_final.def scripts/layout_image.py))
$(BLOCK_DIR)/6_final.png: $(BLOCK_DIR)/hash/final_image
	$(call run_stage,6_image,$(PYTHON_EXE) scripts/layout_image.py $(BLOCK_DIR)/6_final.def $@ routed)

# units of the final layout, coloured by hierarchy and, for flattened cells, by their neighbours
$(eval $(call stage_hash,unit_map,$(BLOCK_DIR)/6_final.def scripts/unit_map.py))
$(BLOCK_DIR)/6_final_units.png: $(BLOCK_DIR)/hash/unit_map
	$(call run_stage,6_unit_map,$(PYTHON_EXE) scripts/unit_map.py $(BLOCK_DIR)/6_final.def $@)
final: $(BLOCK_DIR)/6_final.odb $(BLOCK_DIR)/6_final.png $(BLOCK_DIR)/6_final_units.png

# layout stream
# the fakeregfile macros have no layout in the kit, so they stay empty cells
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_VTS := L R SL
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(STREAM_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
STREAM_GDS := $(foreach vt,$(STREAM_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call stage_hash,gds,$(BLOCK_DIR)/6_final.def $(STREAM_LEFS) $(STREAM_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt))
$(BLOCK_DIR)/6_final.gds: $(BLOCK_DIR)/hash/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BLOCK_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BLOCK_DIR)
	$(call run_stage,6_gds,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=gsb -rd in_def=$(BLOCK_DIR)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BLOCK_DIR)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
gds: $(BLOCK_DIR)/6_final.gds

# hand-off views
# each timing model is written in a session with its corner alone, since with several corners loaded the fast
# model takes the slow corner's delays
VIEW_CORNERS := ss tt ff
VIEW_DIR := $(BLOCK_DIR)/views
$(eval $(call stage_hash,abstract,$(BLOCK_DIR)/6_final.odb $(SESSION) flow/stages/abstract.tcl))
$(VIEW_DIR)/gsb.lef: $(BLOCK_DIR)/hash/abstract
	@mkdir -p $(VIEW_DIR)
	$(call run_stage,7_abstract,$(OPENROAD) flow/stages/abstract.tcl)
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stage_hash,timing_model_$(corner),$(BLOCK_DIR)/6_final.odb \
  $(BLOCK_DIR)/6_final.spef $(SESSION) flow/stages/timing_model.tcl)))
$(VIEW_DIR)/gsb_%.lib: $(BLOCK_DIR)/hash/timing_model_%
	@mkdir -p $(VIEW_DIR)
	$(call run_stage,7_timing_model_$*,CORNERS=$* $(OPENROAD) flow/stages/timing_model.tcl)

# netlists with and without supply pins, and the parasitics of each corner
$(eval $(call stage_hash,netlist_view,$(BLOCK_DIR)/6_final.odb $(BLOCK_DIR)/6_final.spef $(SESSION) \
  flow/stages/netlist_view.tcl))
$(VIEW_DIR)/gsb.v: $(BLOCK_DIR)/hash/netlist_view
	@mkdir -p $(VIEW_DIR)
	$(call run_stage,7_netlist_view,$(OPENROAD) flow/stages/netlist_view.tcl)
$(VIEW_DIR)/gsb_pg.v $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/gsb_$(corner).spef): $(VIEW_DIR)/gsb.v

# constraints of each mode as the top reads them
VIEW_MODES := func shift
$(foreach mode,$(VIEW_MODES),$(eval $(call stage_hash,sdc_view_$(mode),$(BLOCK_DIR)/6_final.odb $(SESSION) \
  flow/stages/sdc_view.tcl)))
$(VIEW_DIR)/gsb_%.sdc: $(BLOCK_DIR)/hash/sdc_view_%
	@mkdir -p $(VIEW_DIR)
	$(call run_stage,7_sdc_view_$*,MODE=$* $(OPENROAD) flow/stages/sdc_view.tcl)

$(VIEW_DIR)/gsb.gds: $(BLOCK_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(VIEW_DIR)/gsb.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/gsb_$(corner).lib $(VIEW_DIR)/gsb_$(corner).spef) \
  $(VIEW_DIR)/gsb.v $(VIEW_DIR)/gsb_pg.v $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/gsb_$(mode).sdc) $(VIEW_DIR)/gsb.gds

# figures of the integration notes, from the final database, its views and its sign-off run
# the target builds nothing, so it reports on whatever database and views are in place
.PHONY: integration-figures
SIGNOFF_REPORT ?= build/signoff/gsb/report.json
integration-figures:
	@for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(BLOCK_DIR)/logs/clock_report_$$corner.log | \
	    sed -n '/^clock figures/,$$p'; \
	done
	@echo; cat $(BLOCK_DIR)/reports/7_abstract.pins
	@for corner in $(VIEW_CORNERS); do echo; cat $(BLOCK_DIR)/reports/7_timing_model_$$corner.rpt; done
	@echo; echo "sign-off figures from $(SIGNOFF_REPORT)"
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
	  print("\n".join(item["name"] + ": " + item["text"] for name in ("power", "ir") for item in report["checks"][name]["items"])); \
	  print(" ".join(f"{key} {figures[key]:.2f}" for key in ("power_mw", "macro_power_mw", "leakage_power_mw")))' \
	  $(SIGNOFF_REPORT)

# checks
check-floorplan: $(BLOCK_DIR)/3_stitch.odb
	CHECK_DB=$(BLOCK_DIR)/3_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | \
	  tee $(BLOCK_DIR)/logs/check_floorplan.log | grep -E '^(FAIL|PASS|check|Error)'

check-netlist: $(BLOCK_DIR)/1_synth.v
	python3 scripts/check_withdrawn.py $(BLOCK_DIR)/1_synth.v

ci-flow: check-netlist check-floorplan

# every check of the flow must fail on its own bad input
test-flow-checks: $(BLOCK_DIR)/2_floorplan.odb $(BLOCK_DIR)/3_stitch.odb $(BLOCK_DIR)/3_place.odb
	scripts/expect_failures.sh $(BLOCK_DIR)

EARLY_DB ?= $(BLOCK_DIR)/3_place.odb
early: $(EARLY_DB)
	signoff run signoff/gsb.toml --early $(EARLY_DB) -j 8

clean-flow:
	rm -rf $(BLOCK_DIR)

FORCE:

ifeq ($(LEVEL),gsb)
include verify.mk
include eco.mk
include eco2.mk
include grade.mk
include cpt.mk
endif
