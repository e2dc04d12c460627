source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl

if {[llength $corners] != 1} {
  error "the clock report runs with one corner loaded, and CORNERS holds [llength $corners]"
}
set corner $corners

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints func
read_spef $build_dir/6_final.spef

# insertion delay of every sink, its spread and the port registers
report_clock_figures clock_report_$corner
set handle [open $build_dir/reports/clock_report_$corner.clocks]
set lines [split [read $handle] \n]
close $handle
set summary {}
foreach line $lines {
  if {[regexp {^(\S+)\s+(\S+)\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\d+)\s+([-0-9.]+)$} $line -> clock \
      name sinks mean least greatest port_count port_spread]} {
    lappend summary [format "%-8s %-4s %6d sinks, insertion mean %.1f ps, least %.1f ps, greatest %.1f ps, spread %.1f ps,\
      port registers within %.1f ps of the mean" $clock $corner $sinks $mean $least $greatest \
      [expr {$greatest - $least}] $port_spread]
  }
}
if {![llength $summary]} {
  error "report_clock_figures gave no clock"
}

# skew between launching and capturing registers, with the derates and pessimism removal of the SDC
utl::teeStringBegin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set skew_text [utl::teeStringEnd]
set clock ""
foreach line [split $skew_text \n] {
  regexp {^Clock (\S+)$} $line -> clock
  if {[regexp {^\s*([-0-9.]+) (setup|hold) skew$} $line -> value side]} {
    lappend summary [format "%-8s %-4s worst %s skew %s ps" $clock $corner $side $value]
  }
}

puts ""
puts "clock figures at $corner on [file normalize $build_dir/6_final.odb]"
puts [join [lsort $summary] \n]
