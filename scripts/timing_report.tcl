set database $::env(CHECK_DB)
source flow/lib/session.tcl

read_db $database
# port budgets follow the tree once it is built
if {![string match *3_* [file tail $database]]} {
  set ::clock_tree_built 1
}
read_constraints func
set_estimate_rc
estimate_parasitics -placement

# slack and share of SLVT
set counts [cell_counts]
puts [format "cells %d, slvt %d (%.1f%%)" [dict get $counts cells] [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts "setup worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# worst paths and endpoint slack
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end -path_group clk

# histogram of the worst clk endpoints in 20 ps bins up to 200 ps
utl::redirectStringBegin
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end -path_group clk
set log [utl::redirectStringEnd]
set bins {}
foreach {- slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $log] {
  dict incr bins [expr {min(200, int(floor($slack / 20.0)) * 20)}]
}
puts "clk endpoint slack, worst 5000 endpoints"
foreach bin [lsort -integer [dict keys $bins]] {
  set label [expr {$bin < 200 ? [format "%4d to %4d ps" $bin [expr {$bin + 20}]] : "200 ps or more"}]
  puts [format "%-16s %5d" $label [dict get $bins $bin]]
}
