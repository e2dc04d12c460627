source flow/gsb/setup.tcl

# the compact outline of release 1.1 with the crossing's mend
# the constraints are the released ones with the mend's crossing, so only the floorplan and the power grid are the
# level's own
set sdc_file constraints/gsb_eco2.sdc
set floorplan_script flow/gsb_cpt/floorplan.tcl
set pdn_script flow/gsb_cpt/pdn.tcl

# the ports keep release 1.0's edges and order, which its floorplan gives
set release_floorplan build/gsb/2_floorplan.odb

# 314 rows give a die of 178.20 x 89.10 um
set core_rows 314

# outline limits, the same as the sign-off goals
set die_area_limit 15900
set die_ratio_limits {1.99 2.01}

# floorplan choices, as make writes them for the build folder
# the arrangement is three macros a column, as in release 1.0, or two with a corridor of rows above them. over the
# macros one M6 strap pair in macro_m6_keep is kept, and the M5 and M7 straps are macro_strap_density times as close
set arrangement three_high
set macro_m6_keep 3
set macro_strap_density 3
if {[file exists $build_dir/floorplan_choice]} {
  set handle [open $build_dir/floorplan_choice]
  lassign [read $handle] arrangement macro_m6_keep macro_strap_density
  close $handle
}

# the level is built beside the released levels, so it has a thread count of its own, pinned so that its results
# repeat
set thread_count 6

# stage hooks
foreach stage {global_place repair detail_place cts global_route route eco final} {
  if {[file exists flow/gsb_cpt/$stage.tcl]} {
    set stage_hooks($stage) flow/gsb_cpt/$stage.tcl
  }
}


# placement
# the centre holds release 1.0's logic in 18% less area, so the density target is that of the whole core
set place_density 0.72
