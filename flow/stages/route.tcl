source flow/lib/session.tcl

read_db $build_dir/5_grt.odb
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
run_hook route

detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -output_maze $build_dir/logs/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# the technology LEF of ASAP7 carries no antenna rules, so the check is expected to find nothing
check_antennas -report_file $build_dir/reports/5_route_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

report_stage 5_route 0
write_db $build_dir/5_route.odb
