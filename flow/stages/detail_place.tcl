source flow/lib/session.tcl

read_db $build_dir/3_repair.odb
read_constraints func
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use
run_hook detail_place

detailed_placement
optimize_mirroring
check_placement -verbose
check_macro_legality
global_connect
check_supply_connections

estimate_parasitics -placement
check_constraints
report_stage 3_place
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > $build_dir/reports/3_place_endpoints.rpt
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
