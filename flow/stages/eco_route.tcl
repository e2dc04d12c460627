source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl

# the routed repair's output name: 5_eco by default, or that of a level's second round (ECO_OUT=5_eco2)
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_eco"}]
# a level may bound the router's iterations in each attempt (ECO_ROUTE_ITERATIONS), so that a route held at a few
# violations reaches its next attempt, which routes their nets again from the guides
set route_limit {}
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
  set route_limit [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]
}
# and may widen an attempt that named no net not already routed again (ECO_ROUTE_NEIGHBOURS_UM): the next attempt
# then routes again the nets whose wires lie within that distance of each violation too, since a violation against a
# special net or a kept wire leaves the router the same choices in every attempt (eco-cpt-4: one M3 spacing
# violation against a VDD via stack held through twenty iterations of the first attempt)
set neighbours_um [expr {[info exists ::env(ECO_ROUTE_NEIGHBOURS_UM)] ? $::env(ECO_ROUTE_NEIGHBOURS_UM) : ""}]

# the route of the routed repair: only the nets that the repair changed are routed, from the guides of the
# incremental global route; every other net keeps the wires of the detailed route
read_db $build_dir/${eco_out}_place.odb
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set rerouted_nets {}
set handle [open $build_dir/${eco_out}_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "$name, a net to route again, is not in the database"
  }
  dict set rerouted_nets $name 1
}
close $handle
puts "[dict size $rerouted_nets] nets to route again"

# a cell that the repair added, resized or moved can sit under the M2 wires and the M1-M2 vias of a net that the
# repair left alone. the router keeps such a net's wires and cannot move them, so the cell's pins may have no access
# that does not short them (eco-5: eight M2 shorts held for sixteen iterations, and a rerun's report named a
# changed net and an untouched one in every violation). so every net with a wire on M1 or
# M2, or a via out of M1 or M2, over a changed cell or within a site of it, loses its wires and is routed again too
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.054 * $dbu)}]
set boxes {}
set handle [open $build_dir/${eco_out}_cells.txt]
foreach name [split [string trim [read $handle]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name, a changed cell, is not in the database"
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
close $handle

# the boxes are kept in bins of about 2 um, so that a shape is tested only against the boxes near it
set bin [expr {2 * $dbu}]
set bins {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend bins $i,$j $box
    }
  }
}

proc overlaps {x0 y0 x1 y1 bins} {
  set bin $::bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins $i,$j]} continue
      foreach box [dict get $bins $i,$j] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
          return 1
        }
      }
    }
  }
  return 0
}

# the wire's segments on M1 and M2 and its vias whose lower layer is M1 or M2, tested against the changed cells, or
# with layers "" every segment and via of the wire
proc wire_over_boxes {wire bins {layers {M1 M2}}} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$layers eq "" || $layer in $layers} {
        set from [expr {$last eq "" ? $point : $last}]
        lassign $from xa ya
        lassign $point xb yb
        if {[overlaps [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] [expr {max($ya, $yb)}] \
               $bins]} {
          return 1
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {($layers eq "" || [[$via getBottomLayer] getName] in $layers) && $last ne ""} {
        lassign $last x y
        if {[overlaps $x $y $x $y $bins]} {
          return 1
        }
      }
      set layer [[$decoder getLayer] getName]
    }
  }
}

set over 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[wire_over_boxes $wire $bins]} {
    dict set rerouted_nets [$net getName] 1
    odb::dbWire_destroy $wire
    incr over
  }
}
puts "[llength $boxes] cells changed, $over nets over them routed again too"

foreach net [$block getNets] {
  $net clearGuides
}
read_guides $build_dir/$eco_out.guide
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
    detailed_route -output_drc $build_dir/reports/${eco_out}_drc.rpt -output_maze $build_dir/logs/${eco_out}_maze.log \
      -verbose 1 {*}$route_limit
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
    set again [drc_nets $build_dir/reports/${eco_out}_drc.rpt]
    if {![llength $again]} break
  }
  if {$attempt == 3} {
    error "detailed routing left violations after $attempt attempts, listed in $build_dir/reports/${eco_out}_drc.rpt"
  }

  set added 0
  foreach name $again {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted_nets $name]} continue
    dict set rerouted_nets $name 1
    incr added
  }
  puts "attempt $attempt: [llength $again] nets named, $added of them routed again from now on"
  if {!$added && $neighbours_um ne "" && !$failed} {
    set reach [expr {round($neighbours_um * $dbu)}]
    set handle [open $build_dir/reports/${eco_out}_drc.rpt]
    set report [read $handle]
    close $handle
    set bins {}
    set found 0
    foreach {match x0 y0 x1 y1} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
      set box [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
        [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
      lassign $box bx0 by0 bx1 by1
      for {set i [expr {$bx0 / $bin}]} {$i <= $bx1 / $bin} {incr i} {
        for {set j [expr {$by0 / $bin}]} {$j <= $by1 / $bin} {incr j} {
          dict lappend bins $i,$j $box
        }
      }
      incr found
    }
    if {$found != [regexp -all -line {^violation type:} $report]} {
      error "the violations of $build_dir/reports/${eco_out}_drc.rpt do not each have one box"
    }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $rerouted_nets [$net getName]]} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      if {[wire_over_boxes $wire $bins ""]} {
        dict set rerouted_nets [$net getName] 1
        incr added
      }
    }
    puts "attempt $attempt: $added nets within $neighbours_um um of the $found violations routed again from now on"
  }
  foreach net [$block getNets] {
    $net clearGuides
    if {[dict exists $rerouted_nets [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  read_guides $build_dir/$eco_out.guide
}
dict for {name rule} $ndr_rules {
  [$block findNet $name] setNonDefaultRule $rule
}
check_antennas -report_file $build_dir/reports/${eco_out}_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
set handle [open $build_dir/reports/${eco_out}_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$violations} {
  error "detailed routing left $violations DRC violations, listed in $build_dir/reports/${eco_out}_drc.rpt"
}

set counts [cell_counts]
set slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
if {$slvt_pct > $slvt_limit_pct} {
  error [format "SLVT is %.1f%% of cells, over the %d%% limit" $slvt_pct $slvt_limit_pct]
}

# extraction rewrites the routed wires and drops the router's patches, so the database is written first
write_db $build_dir/$eco_out.odb

# extracted timing of the routed repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_out.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/$eco_out.spef
}
foreach net [$block getNets] {
  $net destroyParasitics
}
report_stage $eco_out
report_clock_figures $eco_out
report_corner_slacks $eco_out
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build_dir/reports/$eco_out.rpt
