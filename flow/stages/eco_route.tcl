source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl

# the route of the routed repair: only the nets that the repair changed are routed, from the guides of the
# incremental global route; every other net keeps the wires of the detailed route
read_db $build_dir/5_eco_place.odb
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set rerouted_nets {}
set handle [open $build_dir/5_eco_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "$name, a net to route again, is not in the database"
  }
  dict set rerouted_nets $name 1
}
close $handle
puts "[dict size $rerouted_nets] nets to route again"
foreach net [$block getNets] {
  $net clearGuides
}
read_guides $build_dir/5_eco.guide
# the detailed router routes again every net that has a guide, so only the changed nets keep theirs. a pin can be
# left without an access point (DRT-1231), which stops it, and violations can be left: either way the nets named are
# added to the changed ones, lose their wires and get their guides back, and the route starts again, at most three
# times
proc drc_nets {path} {
  set handle [open $path]
  set names [regexp -all -inline -line {net:(\S+)} [read $handle]]
  close $handle
  return [lsort -unique [lmap {match name} $names { set name }]]
}

# the clock tree's nets carry a non-default rule of double spacing. read back from the routed database, their wires
# beside the clock gates are counted by the router in this session as spacing violations against the rails, about
# 500 that it could neither mend nor route around (eco-3), although the route itself ended with none; rerouting a
# single signal net of route-4 with the rules kept showed 171 of them, and with the rules taken off the untouched
# nets, none (eco-4). the sign-off
# deck knows no non-default rule. so a net whose wires the repair keeps has its rule taken off while the router
# runs, and gets it back afterwards; a net that is routed again keeps its rule
set ndr_rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set ndr_rules [$net getName] [$net getNonDefaultRule]
  }
}

for {set attempt 1} {1} {incr attempt} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $rerouted_nets [$net getName]]} {
      $net clearGuides
    }
  }
  set kept_without_rule 0
  dict for {name rule} $ndr_rules {
    set net [$block findNet $name]
    if {[dict exists $rerouted_nets $name]} {
      $net setNonDefaultRule $rule
    } else {
      $net setNonDefaultRule NULL
      incr kept_without_rule
    }
  }
  puts "attempt $attempt: [dict size $ndr_rules] nets with a non-default rule, $kept_without_rule of them kept as routed"
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -output_maze $build_dir/logs/5_eco_maze.log \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]

  set again {}
  if {$failed} {
    set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $blocked]} {
      error "detailed routing failed: $message"
    }
    foreach {line pin} $blocked {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose cell is not in the database"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend again [[$iterm getNet] getName]
        }
      }
    }
  } else {
    set again [drc_nets $build_dir/reports/5_eco_drc.rpt]
    if {![llength $again]} break
  }
  if {$attempt == 3} {
    error "detailed routing left violations after $attempt attempts, listed in $build_dir/reports/5_eco_drc.rpt"
  }

  set added 0
  foreach name $again {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted_nets $name]} continue
    dict set rerouted_nets $name 1
    incr added
  }
  puts "attempt $attempt: [llength $again] nets named, $added of them routed again from now on"
  foreach net [$block getNets] {
    $net clearGuides
    if {[dict exists $rerouted_nets [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_guides $build_dir/5_eco.guide
}
dict for {name rule} $ndr_rules {
  [$block findNet $name] setNonDefaultRule $rule
}
check_antennas -report_file $build_dir/reports/5_eco_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
set handle [open $build_dir/reports/5_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$violations} {
  error "detailed routing left $violations DRC violations, listed in $build_dir/reports/5_eco_drc.rpt"
}

set counts [cell_counts]
set slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
if {$slvt_pct > $slvt_limit_pct} {
  error [format "SLVT is %.1f%% of cells, over the %d%% limit" $slvt_pct $slvt_limit_pct]
}

# extraction rewrites the routed wires and drops the router's patches, so the database is written first
write_db $build_dir/5_eco.odb

# extracted timing of the routed repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/5_eco.spef
}
foreach net [$block getNets] {
  $net destroyParasitics
}
report_stage 5_eco
report_clock_figures 5_eco
report_corner_slacks 5_eco
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build_dir/reports/5_eco.rpt
