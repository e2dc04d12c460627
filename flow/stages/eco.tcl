source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# extracted parasitics
# the global route's estimate is set up first and then overwritten by the extraction, so that every net keeps its
# extracted values until repair changes it and only the changed nets fall back to the estimate. extraction in this
# session would drop the router's patches from the wires, so the routed database is extracted in a session of its
# own
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/5_route.spef
}
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net destroyParasitics
}
report_corner_slacks 5_eco_extracted

# cells and pins before repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# design rules
repair_design_rules -slew_margin $design_rule_margin_pct -cap_margin $design_rule_margin_pct

# setup at the slow corner
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_design_rules -slew_margin $design_rule_margin_pct -cap_margin $design_rule_margin_pct

# hold at the slow and fast corners
set hold_margin_ps 10
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_margin_ps -verbose
unset_dont_use $slvt_cells
apply_dont_use

report_corner_slacks 5_eco_repaired

# legalization
# cells that repair left alone are locked, so that only new and resized cells move and the rest keep their wires
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# a new cell that abuts an old one can take the access points of the old cell's pins, which the router then reports
# as DRT-1231 on a net that was never touched, so new and resized cells keep one site from their neighbours
set changed_insts [lmap name [dict keys $changed] { $block findInst $name }]
if {[llength $changed_insts]} {
  set_placement_padding -instances [get_cells [lmap inst $changed_insts { string map {\\ ""} [$inst getName] }]] \
    -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "[dict size $changed] cells added or resized"

# changed nets
set rerouted 0
set rerouted_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} continue
  incr rerouted
  dict set rerouted_nets $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$rerouted nets to route again"

# routing
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco_congestion.rpt
write_guides $build_dir/5_eco.guide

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
