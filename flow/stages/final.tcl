source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl

read_db $build_dir/[expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_eco.odb"}]
set ::clock_tree_built 1
read_constraints func
run_hook final

# fill
# each threshold voltage has its own implant, so each needs fillers of its flavour
filler_placement [concat {*}[lmap vt $repair_vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect
check_supply_connections

# the database and the DEF are written before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# extracted timing
# ASAP7 has one set of extraction rules, so both corners read the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final
report_clock_figures 6_final
report_corner_slacks 6_final
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build_dir/reports/6_final.rpt
