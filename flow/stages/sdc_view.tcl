source flow/lib/session.tcl

set mode $::env(MODE)
read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# the top reads the constraints as the sign-off does, with scan_en held by case analysis, so the flow's free scan
# enable is not set here
set ::SIGNOFF_MODE $mode
set ::scan_enable_free 0
utl::teeStringBegin
set failed [catch {source $sdc_file} message]
set log [utl::teeStringEnd]
if {$failed} {
  error "$sdc_file: $message"
}
set warnings [regexp -all -inline -line {^\[WARNING (STA|ORD|ODB)-\d+\].*$} $log]
if {[llength $warnings]} {
  error "$sdc_file gave [llength $warnings] warnings in mode $mode:\n[join $warnings \n]"
}

set constraints $build_dir/views/${design_name}_$mode.sdc
file mkdir [file dirname $constraints]
write_sdc -no_timestamp $constraints

# timing figures that the written SDC must repeat
proc timing_figures {} {
  set figures {}
  foreach side {max min} {
    lappend figures [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] \
      [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  lappend figures [llength [all_clocks]]
  return $figures
}
set figures [timing_figures]

# read back
# a fresh session reads the written file with the flow's own check, which stops at any warning
set check_script $build_dir/sdc_check_$mode.tcl
set handle [open $check_script w]
puts $handle "source flow/lib/session.tcl"
puts $handle "read_db $build_dir/6_final.odb"
puts $handle "read_constraints $mode $constraints"
puts $handle "proc timing_figures {} {[info body timing_figures]}"
puts $handle {puts "figures [timing_figures]"}
close $handle
file mkdir $build_dir/logs
set log $build_dir/logs/sdc_check_$mode.log
if {[catch {exec openroad -no_init -exit $check_script > $log 2>@1}] || \
    ![regexp -line {^figures (.*)$} [exec cat $log] -> read_figures]} {
  error "$constraints does not read back:\n[exec tail -20 $log]"
}
if {$read_figures ne $figures} {
  error "$constraints reads back to setup, hold and clocks $read_figures, the SDC gives $figures"
}
puts "$constraints: mode $mode, worst and total setup [lrange $figures 0 1] ps, hold [lrange $figures 2 3] ps,\
  [lindex $figures 4] clocks, the same when read back"
