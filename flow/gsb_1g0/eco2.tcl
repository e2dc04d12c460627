source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl
source flow/lib/eco.tcl
source flow/lib/snapshot.tcl

# the grade's second round of the routed repair, on the first round's routed and extracted database
# the first round routes every signal net again and keeps the tree's wires (flow/gsb_1g0/eco.tcl). on the mended
# sources that left two kinds of slew miss, which sign-off reads from the same extraction as this round (run
# grade-mend-1: 349.9 ps there, 350.0 here):
# - clock: one leaf of the tree spreads its sinks over 30 um with its driver at one end, so the two far flip-flops
#   read 70.5 ps at TT against sign-off's 60 ps limit, where every other clock pin of the level reads 38.3 ps or less
# - data: a scan flip-flop drives an inverter placed about 49 um away, whose wire takes its input to 350 ps at SS
#   against the 320 ps limit
# this round finds both by measure, not by name, and mends each where it arises:
# - a leaf net with a sink over clock_slew_goal_ps at SS is split in two groups by location. the group farther from
#   the driver moves to a copy of the driver placed at its centre and fed by the driver's own input net, so the
#   tree keeps its depth and the far sinks their short wires
# - a signal net with a pin over slew_goal_fraction of its limit at SS gets a buffer beside its driver, which takes
#   the loads farther than near_um from the driver, or every load if none is. the miss comes from a weak driver in
#   front of a long wire, so the buffer goes at the wire's near end
# only the changed nets and the nets beside the changed cells are routed again (flow/stages/eco_route.tcl)
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# guides of every net
# the first round routed every signal net again from the guides of its own global route, and the tree's nets kept
# their wires and lost their guides in its database. the incremental global route starts from the guides in the
# database and writes guides only for the nets that it has, and the route of this round takes up a kept net whose
# M1 or M2 wires lie over a new cell (flow/stages/eco_route.tcl): a net of the tree taken up so had no guide and
# stayed unrouted (the first route of grade-mend-2: clknet_leaf_24_u_drain.g_slot[1].u_slot_gate.gated_clk, 13
# pins, with 0 violations). so every net gets back the guides of the first round's global route, which its wires
# follow, before the incremental one starts
read_guides $build_dir/5_eco.guide
global_route -start_incremental

# extracted parasitics of the first round's route
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/5_eco.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_corner_slacks 5_eco2_extracted

set cells_before [cell_snapshot]
set pins_before [pin_snapshot]

proc pin_location {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc centre {points} {
  set n [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($n)}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($n)}]]
}
proc place_at {inst location} {
  set dbinst [sta::sta_to_db_inst $inst]
  $dbinst setLocation [expr {round([lindex $location 0] * $::dbu)}] [expr {round([lindex $location 1] * $::dbu)}]
  $dbinst setPlacementStatus PLACED
}
# moves the listed load pins of net onto a new cell of master, placed at location, that net drives
proc split_loads {net loads master name location} {
  set inst [make_instance $name $master]
  set new_net [make_net ${name}_net]
  foreach load $loads {
    disconnect_pin $net $load
    connect_pin $new_net $load
  }
  return [list $inst $new_net]
}

# clock
# sign-off's limit is 60 ps at TT. SS reads about 8% more on this tree (76.4 against 70.5 ps on the leaf above),
# so holding SS to the limit leaves that margin
set clock_slew_goal_ps 60
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} {
      error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_goal_ps} {
      puts [format "clock pin %s on %s: %.1f ps at SS" [get_full_name $pin] [$net getName] $slew]
      dict set leaves [$net getName] 1
    }
  }
}
set clock_splits 0
foreach name [dict keys $leaves] {
  set net [get_nets [string map {\\ ""} $name]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set driver_cell [get_cells -of_objects $driver]
  if {[llength $driver] != 1 || ![llength $driver_cell]} {
    error "leaf net $name has no single cell driving it"
  }
  set input [get_pins -of_objects $driver_cell -filter "direction==input"]
  if {[llength $input] != 1} {
    error "the driver of leaf net $name has [llength $input] inputs, not one"
  }
  set source [get_nets -of_objects $input]
  set origin [pin_location $driver]
  # two groups by location: each load joins the nearer of two seeds, the load nearest the driver and the load
  # farthest from it, and the seeds move to their groups' centres until the groups stand still
  set points {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lappend points [list $load {*}[pin_location $load]]
  }
  set by_distance [lsort -real -index 0 [lmap point $points {list [distance $origin [lrange $point 1 2]] $point}]]
  set seeds [list [lrange [lindex $by_distance 0 1] 1 2] [lrange [lindex $by_distance end 1] 1 2]]
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set groups {{} {}}
    foreach point $points {
      set side [expr {[distance [lrange $point 1 2] [lindex $seeds 1]] < [distance [lrange $point 1 2] [lindex $seeds 0]]}]
      lset groups $side [concat [lindex $groups $side] [list $point]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      error "leaf net $name: its loads do not fall in two groups"
    }
    set moved [lmap group $groups {centre [lmap point $group {lrange $point 1 2}]}]
    if {$moved eq $seeds} break
    set seeds $moved
  }
  set far [lindex $groups 1]
  set location [centre [lmap point $far {lrange $point 1 2}]]
  incr clock_splits
  set cell_name "[get_full_name $driver_cell]_split"
  lassign [split_loads $net [lmap point $far {lindex $point 0}] [get_lib_cells -of_objects $driver_cell] $cell_name \
    $location] inst new_net
  connect_pin $source [get_pins $cell_name/[get_property $input lib_pin_name]]
  connect_pin $new_net [get_pins $cell_name/[get_property $driver lib_pin_name]]
  [sta::sta_to_db_net $new_net] setSigType CLOCK
  place_at $inst $location
  puts [format "leaf %s: %d of its %d loads to %s at (%.2f, %.2f), fed by %s" $name [llength $far] [llength $points] \
    $cell_name {*}$location [get_full_name $source]]
}

# data
# sign-off's limit is Liberty's 320 ps on every pin of the level (its electrical check). the goal is tighter by
# the change that the route of the new nets may bring, and this session alone holds it, by a limit on the design
set slew_limit_ps 320
set slew_goal_fraction 0.95
set near_um 10
set slew_buffer [lindex [get_lib_cells */BUFx6f_ASAP7_75t_R] 0]
set_max_transition [expr {$slew_goal_fraction * $slew_limit_ps}] [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators -digits 1
set log [utl::teeStringEnd]
set over {}
set listed 0
foreach line [split $log \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name limit slew]} continue
  set net [get_nets -of_objects [get_pins $name]]
  set type [[sta::sta_to_db_net $net] getSigType]
  if {$type ne "SIGNAL"} {
    error "$name, over the slew goal, is on a $type net"
  }
  dict set over [get_full_name $net] 1
  incr listed
}
if {$listed != [regexp -all -line {VIOLATED} $log]} {
  error "the slew report has violations that were not parsed:\n$log"
}
set data_splits 0
foreach name [dict keys $over] {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1 || ![llength [get_cells -quiet -of_objects $driver]]} {
    error "net $name, over the slew goal, has no single cell driving it"
  }
  set origin [pin_location $driver]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set far {}
  foreach load $loads {
    if {[distance $origin [pin_location $load]] > $near_um} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    set far $loads
  }
  incr data_splits
  set cell_name slew_buffer$data_splits
  lassign [split_loads $net $far $slew_buffer $cell_name $origin] inst new_net
  connect_pin $net [get_pins $cell_name/A]
  connect_pin $new_net [get_pins $cell_name/Y]
  place_at $inst $origin
  puts [format "net %s: %d of its %d loads behind %s beside the driver at (%.2f, %.2f)" $name [llength $far] \
    [llength $loads] $cell_name {*}$origin]
}
puts "$clock_splits leaf nets split, $data_splits buffers in front of far loads"
if {!$clock_splits && !$data_splits} {
  puts "the first round's route meets both goals, so this round changes nothing"
}
report_corner_slacks 5_eco2_repaired

finish_routed_repair 5_eco2

# where legalization put the new cells
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts [format "new cell %s (%s) at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
