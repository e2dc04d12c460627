source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
apply_dont_use

# signals and clocks stay on M2 to M7, because M8 and M9 carry the top's power
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_figures 5_grt_routed
report_corner_slacks 5_grt_routed

# repair with the routed parasitics, then route the moved cells again
# long nets that the placement estimate took for short ones break the slew limit once routed, so the design rules
# are repaired first
repair_design_rules -slew_margin $design_rule_margin_pct -cap_margin $design_rule_margin_pct
set hold_margin_ps 10
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose
run_hook global_route
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_grt_congestion_repaired.rpt
global_connect
check_placement -verbose
write_guides $build_dir/5_grt.guide

estimate_parasitics -global_routing
report_stage 5_grt
report_clock_figures 5_grt
report_corner_slacks 5_grt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build_dir/reports/5_grt.rpt
write_db $build_dir/5_grt.odb
