source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl

read_db $build_dir/3_place.odb
read_constraints func
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use

source $clock_script

# scan order by leaf
# the stitch stage's chain file still describes the placed database, so the order after the tree has a file of its own
order_chains_by_leaf 8 $build_dir/scan_chains_cts.tsv
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# port registers
# the tree builder balances gated against free branches coarsely, and the drain's beat register, whose outputs are
# the l1w port, came out about 35 ps before the mean, so early gated branches are delayed to within 20 ps of it
balance_port_branches clk 20
detailed_placement
estimate_parasitics -placement
report_clock_figures 4_cts_tree
report_corner_slacks 4_cts_tree

# setup at the slow corner, hold at the slow and fast corners
repair_timing -setup -repair_tns 100 -verbose
set hold_margin_ps 10
repair_timing -hold -hold_margin $hold_margin_ps -verbose
run_hook cts
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_connections

estimate_parasitics -placement
check_constraints
report_stage 4_cts
report_clock_figures 4_cts
report_corner_slacks 4_cts
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build_dir/reports/4_cts.rpt
set counts [cell_counts]
set slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
if {$slvt_pct > $slvt_limit_pct} {
  error [format "SLVT is %.1f%% of cells, over the %d%% limit" $slvt_pct $slvt_limit_pct]
}
write_db $build_dir/4_cts.odb
