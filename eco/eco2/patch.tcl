source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl
source eco/eco2/scan.tcl

# release 1.1's final database, with the crossing's changed cones and its new flip-flops taken from the patched
# netlist. the constraints are read once the new synchronizer exists, since they name its first stage
read_db $::env(ECO_START)
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# the final stage fills the rows again
remove_fillers

# cells and pins before the change
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# the new cones
set leaves {}
set new_flops {}
set new_cells {}
set roots {}
set handle [open $::env(ECO_CONE)]
foreach line [split [string trim [read $handle]] \n] {
  switch [lindex $line 0] {
    leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
    flop { lappend new_flops [lrange $line 1 end] }
    cell { lappend new_cells [lrange $line 1 end] }
    root { lappend roots [lrange $line 1 end] }
    default { error "unknown line in $::env(ECO_CONE): $line" }
  }
}
close $handle
puts "[llength $roots] registers, [llength $new_flops] of them new, [llength $new_cells] cells in their new cones,\
  [dict size $leaves] leaf nets"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# old cones in the released database, from the D pins of the changed registers back to register outputs and ports
set flop_names [lmap flop $new_flops { lindex $flop 0 }]
set root_pins {}
set queue {}
foreach root $roots {
  lassign $root name pin
  if {$name in $flop_names} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    error "register $name is not in the released database"
  }
  set iterm [$inst findITerm $pin]
  dict set root_pins [$iterm getId] 1
  lappend queue [$iterm getNet]
}
set old_cone {}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  if {[llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "net [$net getName] of an old cone has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]]} continue
  dict set old_cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# a cell of an old cone is removed when everything that it drives is a changed register's D pin or a removed cell
set removed {}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $old_cone {
    if {[dict exists $removed $name]} continue
    set only_cone 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        set only_cone 0
      }
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal] || [dict exists $root_pins [$sink getId]]} continue
        if {![dict exists $removed [[$sink getInst] getName]]} {
          set only_cone 0
        }
      }
    }
    if {$only_cone} {
      dict set removed $name $inst
      set changed 1
    }
  }
}
puts "[dict size $old_cone] cells in the old cones, [dict size $removed] of them removed"
set handle [open $build_dir/reports/eco2_shared.txt w]
dict for {name inst} $old_cone {
  if {![dict exists $removed $name]} {
    puts $handle "$name [[$inst getMaster] getName]"
  }
}
close $handle

# old cones out
set emptied {}
dict for {name inst} $removed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set emptied [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
foreach root $roots {
  lassign $root name pin
  if {$name in $flop_names} continue
  set iterm [[$block findInst $name] findITerm $pin]
  dict set emptied [[$iterm getNet] getName] 1
  $iterm disconnect
}
set nets_removed 0
foreach name [dict keys $emptied] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "$nets_removed nets of the old cones removed"

proc eco_name {name} {
  return "eco2_[regsub -all {[^A-Za-z0-9_]} $name _]"
}

# new flip-flops
# they take the patched netlist's names and the scan twin of its master, as the flow's scan stage swaps every flop,
# and are stitched into chain 7 once their clocks are connected
set added {}
foreach flop $new_flops {
  lassign $flop name master_name pins
  if {[$block findInst $name] ne "NULL"} {
    error "an instance named $name is already in the database"
  }
  set inst [odb::dbInst_create $block [$db findMaster [scan_twin $master_name]] $name]
  [$inst findITerm QN] connect [odb::dbNet_create $block [eco_name [dict get $pins QN]]]
  dict set added $name $inst
}

# nets of the new cones take the names of the patched netlist with a prefix, and leaf nets are the nets of the same
# register pins in the released database or the outputs of the new flops
proc net_for {name} {
  global block leaves
  if {[dict exists $leaves $name]} {
    set leaf [dict get $leaves $name]
    switch [lindex $leaf 0] {
      register - added {
        lassign $leaf kind inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
          error "leaf $inst_name/$pin is not connected in the database"
        }
        return [[$inst findITerm $pin] getNet]
      }
      port {
        set bterm [$block findBTerm [lindex $leaf 1]]
        if {$bterm eq "NULL"} {
          error "leaf port [lindex $leaf 1] is not in the released database"
        }
        return [$bterm getNet]
      }
      default {
        error "leaf $name of kind [lindex $leaf 0] is not handled"
      }
    }
  }
  if {[dict exists $::mapped $name]} {
    return [dict get $::mapped $name]
  }
  set net [$block findNet [eco_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [eco_name $name]]
  }
  return $net
}

# a new cell that matches a kept one, the same cell on the same input nets, is not added, and its output net is
# that of the kept cell
set mapped {}
set reused {}
set changed 1
while {$changed} {
  set changed 0
  foreach cell $new_cells {
    lassign $cell name master_name pins
    if {[dict exists $reused $name]} continue
    set master [$db findMaster $master_name]
    set inputs {}
    set outputs {}
    set ready 1
    foreach {pin net_name} $pins {
      if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
        lappend outputs $pin $net_name
      } elseif {[dict exists $leaves $net_name] || [dict exists $mapped $net_name]} {
        lappend inputs $pin [net_for $net_name]
      } else {
        set ready 0
      }
    }
    if {!$ready || ![llength $inputs]} continue
    foreach sink [[lindex $inputs 1] getITerms] {
      set candidate [$sink getInst]
      if {[[$candidate getMaster] getName] ne $master_name || [dict exists $added [$candidate getName]]} continue
      set same 1
      foreach {pin net} $inputs {
        if {[[$candidate findITerm $pin] getNet] ne $net} {
          set same 0
        }
      }
      foreach {pin net_name} $outputs {
        if {[[$candidate findITerm $pin] getNet] eq "NULL"} {
          set same 0
        }
      }
      if {!$same} continue
      foreach {pin net_name} $outputs {
        dict set mapped $net_name [[$candidate findITerm $pin] getNet]
      }
      dict set reused $name [$candidate getName]
      set changed 1
      break
    }
  }
}
puts "[dict size $reused] cells of the new cones are kept cells"

foreach cell $new_cells {
  lassign $cell name master_name pins
  if {[dict exists $reused $name]} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "cell $master_name is not in the libraries"
  }
  if {[$block findInst [eco_name $name]] ne "NULL"} {
    error "an instance named [eco_name $name] is already in the database"
  }
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [net_for $net_name]
  }
  dict set added [$inst getName] $inst
}
foreach root $roots {
  lassign $root name pin net_name
  [[$block findInst $name] findITerm $pin] connect [net_for $net_name]
}
global_connect

# new cells start where their connections pull them, the kept cells staying put, and are then legalized next to
# the changed registers with every other cell locked. nets of more than 16 pins, such as the resets, pull nothing,
# and the new flops have no clock yet
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set x_sum 0.0
set y_sum 0.0
set count 0
foreach root $roots {
  if {[lindex $root 0] in $flop_names} continue
  lassign [inst_center [$block findInst [lindex $root 0]]] x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
  incr count
}
set start [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
set position {}
dict for {name inst} $added {
  dict set position $name $start
}
for {set pass 0} {$pass < 40} {incr pass} {
  set next {}
  dict for {name inst} $added {
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $position $other_name]} {
          lassign [dict get $position $other_name] x y
        } else {
          lassign [inst_center $other_inst] x y
        }
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next $name [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    } else {
      dict set next $name [dict get $position $name]
    }
  }
  set position $next
}
dict for {name inst} $added {
  lassign [dict get $position $name] x y
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] \
    [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  global block cells_before
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend moving [string map {\\ ""} [$inst getName]]
    }
  }
  # a new cell keeps a site from its neighbours, so that it takes no access point of an old cell's pin
  set_placement_padding -instances [get_cells $moving] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new

# clocks of the new flops
# each new flop joins the cfg_clk leaf net of the built tree that has the sink nearest to it, so the tree keeps its
# buffers. a leaf net counts only if buffers alone lead from it back to the cfg_clk port, with no clock gate between
proc ungated_leaf {net port} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaf_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq ""} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK" &&
        [dict exists $cells_before [$inst getName]]} {
      lappend sinks [inst_center $inst]
    }
  }
  if {[llength $sinks] && [ungated_leaf $net cfg_clk]} {
    dict set leaf_sinks [$net getName] $sinks
  }
}
if {![dict size $leaf_sinks]} {
  error "no cfg_clk leaf net of the clock tree found"
}
puts "[dict size $leaf_sinks] cfg_clk leaf nets"

set leaf_of {}
foreach name $flop_names {
  lassign [inst_center [dict get $added $name]] x y
  set best ""
  set best_distance 1e18
  dict for {net_name sinks} $leaf_sinks {
    foreach sink $sinks {
      set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net_name
        set best_distance $distance
      }
    }
  }
  dict set leaf_of $name $best
  puts [format "%s nearest to %s, %.1f um from its sink" $name $best [expr {$best_distance / [$block getDbUnitsPerMicron]}]]
}

# the second stage of the new synchronizer, the new flop that the first one's output reaches through buffers and
# inverters alone, takes the first stage's leaf, as in the released synchronizers, so that no skew between leaves
# reduces its hold margin
proc next_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::added [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[next_stage [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
foreach name $flop_names {
  set second [next_stage [[[dict get $added $name] findITerm QN] getNet]]
  if {[llength $second] == 1 && [lindex $second 0] in $flop_names} {
    dict set leaf_of [lindex $second 0] [dict get $leaf_of $name]
    puts "[lindex $second 0] follows $name onto [dict get $leaf_of $name]"
  }
}
dict for {name net_name} $leaf_of {
  [[dict get $added $name] findITerm CLK] connect [$block findNet $net_name]
}

# constraints and estimates
read_constraints func

# the new flip-flops on the scan chains
set restitched [stitch_new_flops [lmap name $flop_names { dict get $added $name }]]
set_estimate_rc
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# a net whose pins changed, or that reaches a changed cell, loses its wires and is routed again
proc changed_cells_and_nets {} {
  global block cells_before pins_before
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      dict set changed_cells $name 1
    }
  }
  set rerouted_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] ||
      [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {!$touched} continue
    dict set rerouted_nets $name 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list $changed_cells $rerouted_nets]
}
changed_cells_and_nets

# design rules and timing of the new logic alone: every cell and net that the patch left alone is kept as it is
set kept_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq
      [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "[llength $kept_insts] cells and [llength $kept_nets] nets kept as they are during repair"

estimate_parasitics -placement
set register_pins [lmap root $roots { get_pins [string map {\\ ""} [lindex $root 0]]/D }]
if {[llength [concat {*}$register_pins]] != [llength $roots]} {
  error "[llength [concat {*}$register_pins]] of [llength $roots] register D pins found by name"
}
# and the scan inputs that the stitch connected again
set scan_pins [lmap inst $restitched {
  get_pins [string map {\\ ""} [$inst getName]]/[expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]
}]
if {[llength [concat {*}$scan_pins]] != [llength $restitched]} {
  error "[llength [concat {*}$scan_pins]] of [llength $restitched] scan input pins found by name"
}
set register_pins [concat {*}$register_pins {*}$scan_pins]
report_checks -to $register_pins -digits 1 > $build_dir/reports/eco2_registers_before.rpt
report_checks -to $register_pins -path_delay min -digits 1 >> $build_dir/reports/eco2_registers_before.rpt

proc register_slack {path_delay} {
  set worst 1e9
  foreach end [find_timing_paths -to $::register_pins -path_delay $path_delay -group_path_count 1000] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

repair_design_rules
if {[register_slack max] < 5} {
  repair_timing -setup -setup_margin 5 -verbose
}
if {[register_slack min] < 10} {
  set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 10 -verbose
  unset_dont_use $slvt_cells
  apply_dont_use
}
legalize_new
puts [format "register paths: setup %.1f ps, hold %.1f ps" [register_slack max] [register_slack min]]

report_checks -to $register_pins -digits 1 > $build_dir/reports/eco2_registers.rpt
report_checks -to $register_pins -path_delay min -digits 1 >> $build_dir/reports/eco2_registers.rpt
report_checks -through [get_pins "core_reset\$_DFF_P_/QN"] -to [get_pins {u_cfg_crossing.u_core_reset_sync.stage1$_DFF_P_/D}] \
  -digits 1 >> $build_dir/reports/eco2_registers.rpt
report_corner_slacks eco2_patch

foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# changed cells and nets, for the route
lassign [changed_cells_and_nets] changed_cells rerouted_nets
set moved 0
foreach name [dict keys $changed_cells] {
  if {[dict exists $cells_before $name]} {
    incr moved
  }
}
puts "[dict size $changed_cells] cells added or changed ($moved of them in the released database), [dict size $removed]\
  removed, [dict size $rerouted_nets] nets to route"

set handle [open $build_dir/5_eco_nets.txt w]
puts $handle [join [lsort [dict keys $rerouted_nets]] \n]
close $handle
set handle [open $build_dir/5_eco_cells.txt w]
puts $handle [join [lsort [dict keys $changed_cells]] \n]
close $handle
set handle [open $build_dir/eco2_removed.txt w]
puts $handle [join [lsort [dict keys $removed]] \n]
close $handle
write_scan_chains 8 $build_dir/scan_chains.tsv
report_stage eco2_patch 0
write_db $build_dir/5_eco_place.odb

# guides for the route stage, from a global route of the whole design with every wire taken off, after the database
# has been written
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/eco2_congestion.rpt
write_guides $build_dir/5_eco.guide
