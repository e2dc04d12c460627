source flow/gsb/setup.tcl

# the 1.0 GHz grade of release 1.1
set sdc_file constraints/gsb_1g0.sdc
set floorplan_script flow/gsb_1g0/floorplan.tcl
set synthesis_clock_ps 1000

# the grade drops into the top in place of release 1.0, so its outline, macros and pins come from that floorplan
set release_floorplan build/gsb/2_floorplan.odb

# the grade is built beside release 1.0, so it has a thread count of its own, pinned so that its results repeat
set thread_count 6

# stage hooks
# a file of this folder named after a stage runs inside that stage, where flow/stages calls run_hook
foreach stage {global_place repair detail_place cts global_route route eco final} {
  if {[file exists flow/gsb_1g0/$stage.tcl]} {
    set stage_hooks($stage) flow/gsb_1g0/$stage.tcl
  }
}
