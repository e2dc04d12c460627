source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl
source flow/lib/eco.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# extracted parasitics
# the global route's estimate is set up first and then overwritten by the extraction, so that every net keeps its
# extracted values until repair changes it and only the changed nets fall back to the estimate. extraction in this
# session would drop the router's patches from the wires, so the routed database is extracted in a session of its
# own
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/5_route.spef
}
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net destroyParasitics
}
report_corner_slacks 5_eco_extracted

# cells and pins before repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# design rules
repair_design_rules -slew_margin $design_rule_margin_pct -cap_margin $design_rule_margin_pct

# setup at the slow corner
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_design_rules -slew_margin $design_rule_margin_pct -cap_margin $design_rule_margin_pct

# hold at the slow and fast corners
set hold_margin_ps 10
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_margin_ps -verbose
unset_dont_use $slvt_cells
apply_dont_use
run_hook eco

report_corner_slacks 5_eco_repaired

finish_routed_repair 5_eco
