source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl
source flow/lib/eco.tcl

# the second round of the compact outline's routed repair, on the first round's routed and extracted database
# the first round routes every net again (flow/gsb_cpt/eco.tcl), and that route moved the store compare into the CAM
# entry gates from +16.9 ps of setup at SS, as repaired, to -20.3 ps, and left the scan-enable pins of a few far
# loads 0.3 to 20.9 ps over the 320 ps slew limit (eco-cpt-3). this round mends both against the extracted wires:
# - setup: threshold-voltage swaps alone, which keep every cell's footprint, pins and wires, so that the extraction
#   stays exact and nothing is routed again for them
# - hold at FF: the same swaps the other way, to a slower flavour, on cells of paths under the goal that have setup
#   slack to spare
# - slew: a buffer in front of the far loads of each net over the limit, whose nets alone are routed again
#
# the round runs in two sessions. the first (ECO2_STEP=swaps) finds the swaps and lists them in 5_eco2_swaps.txt:
# repair needs the incremental global route running, and the end of that route takes the wires off every net of a
# cell that changed while it ran. the second (ECO2_STEP=place) makes the listed swaps before it starts the
# incremental global route, so their nets keep their wires, and then buffers for slew and legalizes
set step [expr {[info exists ::env(ECO2_STEP)] ? $::env(ECO2_STEP) : ""}]
if {$step ni {swaps place}} {
  error "ECO2_STEP is \"$step\", not swaps or place"
}
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints func
set_estimate_rc
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# extracted parasitics
# the estimate that the nets changed here fall back to is the placement's: with the global route's, repair stops
# with RSZ-0074 on a net of the first round's route whose driver pin spans two gcells (eco-cpt-3)
if {$step eq "swaps"} {
  global_route -start_incremental
}
estimate_parasitics -placement
set block [ord::get_db_block]
proc read_extraction {} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::build_dir/5_eco.spef
  }
  foreach net [[ord::get_db_block] getNets] {
    $net destroyParasitics
  }
}
read_extraction
if {$step eq "swaps"} {
  report_corner_slacks 5_eco2_extracted
}

proc worst_slack_ps {side scene} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $side path at $scene"
  }
  return [sta::time_sta_ui [$path slack]]
}

proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set cells_start [cell_snapshot]

if {$step eq "swaps"} {
  # setup at SS
  # each pass repairs to a margin 10 ps wider than the last, since the estimate that repair uses for the swapped cells'
  # nets is not the extraction, which is read again after each pass to judge it
  set setup_goal_ps 15
  set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
  set margin $setup_goal_ps
  for {set pass 1} {[worst_slack_ps max ss] < $setup_goal_ps} {incr pass} {
    if {$pass > 5} {
      error [format "setup at SS is %.1f ps after %d passes of swaps, under the %d ps goal" \
        [worst_slack_ps max ss] [expr {$pass - 1}] $setup_goal_ps]
    }
    unset_dont_use $slvt_cells
    repair_timing -setup -setup_margin $margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down \
      -skip_buffering -skip_buffer_removal -skip_last_gasp
    apply_dont_use
    read_extraction
    puts [format "setup pass %d, margin %d ps: worst setup at SS %.1f ps" $pass $margin [worst_slack_ps max ss]]
    incr margin 10
  }

  # hold at FF
  # a cell of a hold path under the goal goes from the low to the regular threshold voltage when every path through it
  # keeps hold_swap_setup_ps of setup at SS. start and end cells are left as they are
  set hold_goal_ps 10
  set hold_swap_setup_ps 100
  proc regular_flavour {inst} {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} {
      return ""
    }
    set cell [get_lib_cells -quiet */[string range $master 0 end-1]R]
    return [expr {[llength $cell] ? [lindex $cell 0] : ""}]
  }
  for {set pass 1} {$pass <= 3 && [worst_slack_ps min ff] < $hold_goal_ps} {incr pass} {
    set swapped 0
    foreach end [find_timing_paths -path_delay min -scenes ff -group_path_count 100 -endpoint_path_count 1 \
        -slack_max [expr {$hold_goal_ps * 1.0}]] {
      # the path's pins run from its end back to its start and on through the clock tree, which is left alone
      foreach pin [lrange [[$end path] pins] 1 end] {
        set inst [get_cells -quiet -of_objects $pin]
        if {![llength $inst]} break
        set dbinst [sta::sta_to_db_inst $inst]
        if {[[$dbinst getMaster] isSequential]} break
        if {[get_property $pin direction] ne "output"} continue
        if {[dict get $cells_start [$dbinst getName]] ne [list [[$dbinst getMaster] getName] [$dbinst getLocation] \
            [$dbinst getOrient]]} continue
        set regular [regular_flavour $dbinst]
        if {$regular eq ""} continue
        set setup [get_property $pin slack_max]
        if {$setup eq "INF" || $setup < $hold_swap_setup_ps} continue
        replace_cell $inst $regular
        incr swapped
      }
    }
    read_extraction
    puts [format "hold pass %d: %d cells to regular threshold voltage, worst hold at FF %.1f ps, setup at SS %.1f ps" \
      $pass $swapped [worst_slack_ps min ff] [worst_slack_ps max ss]]
    if {!$swapped} break
  }

  # the swaps keep every cell where it was and change only the flavour of its master
  set swaps 0
  foreach {name now} [cell_snapshot] {
    if {![dict exists $cells_start $name]} {
      error "$name was added by a swap pass"
    }
    lassign [dict get $cells_start $name] master location orient
    if {$now eq [dict get $cells_start $name]} continue
    lassign $now master_now location_now orient_now
    regsub {_ASAP7_75t_(L|R|SL)$} $master "" base
    regsub {_ASAP7_75t_(L|R|SL)$} $master_now "" base_now
    if {$base ne $base_now || $location ne $location_now || $orient ne $orient_now} {
      error "$name changed from $master at $location $orient to $master_now at $location_now $orient_now in a swap pass"
    }
    incr swaps
  }
  puts "$swaps cells swapped to another threshold voltage"
  set handle [open $build_dir/5_eco2_swaps.txt w]
  foreach {name now} [cell_snapshot] {
    if {$now ne [dict get $cells_start $name]} {
      puts $handle [list $name [lindex $now 0]]
    }
  }
  close $handle
  report_corner_slacks 5_eco2_swapped
  exit
}

# the listed swaps, made before the incremental global route starts
set handle [open $build_dir/5_eco2_swaps.txt]
set swaps [lsearch -all -inline -not [split [read $handle] \n] ""]
close $handle
foreach line $swaps {
  lassign $line name master
  set inst [$block findInst $name]
  set cell [get_lib_cells -quiet */$master]
  if {$inst eq "NULL" || ![llength $cell]} {
    error "the swap \"$line\" names no cell or no master of the design"
  }
  replace_cell [get_cells [string map {\\ ""} $name]] [lindex $cell 0]
}
read_extraction
puts "[llength $swaps] swaps made"
report_corner_slacks 5_eco2_applied

# the incremental global route of the nets changed from here on
global_route -start_incremental

# slew
# a net with a pin over the limit has its loads over split_fraction of the limit put behind buffers, one for each
# group of them within cluster_span_um, each at its group's centre, which legalization then moves to the nearest
# free sites. the slew there comes from the wire, whose resistance the far loads see behind their driver, so a
# buffer beside the driver would not help
set cells_before [cell_snapshot]
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set split_fraction 0.8
set cluster_span_um 40
set split_buffer [lindex [get_lib_cells */BUFx6f_ASAP7_75t_R] 0]
utl::teeStringBegin
report_check_types -max_slew -violators -digits 1
set log [utl::teeStringEnd]
set over {}
set parsed 0
foreach line [split $log \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} continue
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  dict set over [get_full_name $net] $limit
  incr parsed
}
if {$parsed != [regexp -all -line {VIOLATED} $log]} {
  error "the slew report has violations that were not parsed:\n$log"
}
set dbu [$block getDbUnitsPerMicron]
proc cell_centre {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
# groups of points {pin x y} by k-means, k growing until every group spans at most cluster_span_um (half perimeter)
proc span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]}]
}
proc centre {points} {
  set n [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($n)}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / double($n)}]]
}
proc clusters {points} {
  for {set k 1} {$k <= [llength $points]} {incr k} {
    # the first centres are points spread along the list sorted by x, so the result repeats
    set sorted [lsort -real -index 1 $points]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
      lappend centres [lrange [lindex $sorted [expr {($i * 2 + 1) * [llength $sorted] / (2 * $k)}]] 1 2]
    }
    for {set iteration 0} {$iteration < 20} {incr iteration} {
      set groups [lrepeat $k {}]
      foreach point $points {
        set best 0
        set best_distance Inf
        for {set i 0} {$i < $k} {incr i} {
          lassign [lindex $centres $i] cx cy
          set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
          if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $point]]
      }
      set kept {}
      foreach group $groups {
        if {[llength $group]} {
          lappend kept $group
        }
      }
      set groups $kept
      set centres [lmap group $groups {centre $group}]
      set k [llength $groups]
    }
    if {[tcl::mathfunc::max {*}[lmap group $groups {span $group}]] <= $::cluster_span_um} {
      return $groups
    }
  }
  error "no grouping of [llength $points] loads spans at most $::cluster_span_um um"
}
set splits 0
dict for {name limit} $over {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {![llength [get_cells -quiet -of_objects $driver]]} {
    error "net $name, over the slew limit, is driven by a port"
  }
  set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property $load slew_max] > $split_fraction * $limit} {
      lappend far [list $load {*}[cell_centre $load]]
    }
  }
  foreach group [clusters $far] {
    lassign [centre $group] x y
    incr splits
    set buffer [make_instance slew_split$splits $split_buffer]
    set group_net [make_net slew_split_net$splits]
    foreach point $group {
      disconnect_pin $net [lindex $point 0]
      connect_pin $group_net [lindex $point 0]
    }
    connect_pin $net [get_pins slew_split$splits/A]
    connect_pin $group_net [get_pins slew_split$splits/Y]
    set dbbuffer [sta::sta_to_db_inst $buffer]
    $dbbuffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $dbbuffer setPlacementStatus PLACED
    puts [format "net %s: %d of its %d loads over %.0f%% of %.0f ps behind slew_split%d at (%.2f, %.2f), spanning %.1f um" \
      $name [llength $group] $loads [expr {100 * $split_fraction}] $limit $splits $x $y [span $group]]
  }
}
puts "[dict size $over] nets over the slew limit, $splits buffers in front of their far loads"
report_corner_slacks 5_eco2_repaired

# the fill stages' regions were removed in the first round, so legalization needs nothing more
finish_routed_repair 5_eco2
