source flow/lib/session.tcl

read_db $build_dir/2_scan.odb
read_constraints func
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use

run_hook global_place
global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_stage 3_gpl
write_db $build_dir/3_gpl.odb
