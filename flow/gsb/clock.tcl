set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# clock wires
# the platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above at about 19
set_wire_rc -clock -layer M5

# macro clock pins
# the tree builder would give the 18 macros a macro tree of their own, clocked well before the registers that they
# talk to, so their clock pins are taken off the net here and hung on the register tree after it is built
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
if {[llength $macro_clock_pins] != 36} {
  error "expected 36 macro clock pins on clk, found [llength $macro_clock_pins]"
}

# trees for clk and cfg_clk
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets

# nets of the clk tree that no clock gate stops, with the buffer that drives each
proc ungated_tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[ungated_tree_nets $output]
    }
  }
  return $found
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach net [ungated_tree_nets $clock_net] {
  set driver [driver_inst $net]
  if {$driver ne "NULL" && [drives_registers $net]} {
    lappend leaves [list $net {*}[inst_centre $driver]]
  }
}
if {![llength $leaves]} {
  error "the clk tree has no ungated leaf buffer"
}

proc nearest_leaf {leaves x y} {
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc add_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# east strip
# the tree builder places no buffer over a macro, so leaves in the strip between copy 1 and the east edge hang on
# nets driven from west of the copy, whose routes went round it and came about 60 ps late. the strip's leaves get a
# subtree of their own at the same depth instead: a buffer at the strip's centre, fed from the net two levels above
# the leaves' drivers, and one buffer for each group of leaves, so the copy is crossed once by a net with one load
set strip_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_west [expr {max($strip_west, [[$inst getBBox] xMax])}]
  }
}
set strip_east [[$block getCoreArea] xMax]

proc input_net {inst} {
  return [[$inst findITerm A] getNet]
}

proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# a buffer left with no load but dummies is removed with them, and so on up the tree
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [real_loads $net]]} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set above [input_net $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

set strip_leaves {}
set feeds {}
foreach net [ungated_tree_nets $clock_net] {
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![drives_registers $net]} continue
  if {[lindex [inst_centre $driver] 0] <= $strip_west} continue
  lappend strip_leaves $driver
  set feed [input_net [driver_inst [input_net [driver_inst [input_net $driver]]]]]
  dict incr feeds [$feed getName]
}
if {[llength $strip_leaves]} {
  set feed_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $feeds] 0]
  set strip_x [expr {($strip_west + $strip_east) / 2}]
  set strip_ys [lmap leaf $strip_leaves { lindex [inst_centre $leaf] 1 }]
  set strip_root [add_clock_buffer strip_root [$block findNet $feed_name] $strip_x \
    [expr {[tcl::mathop::+ {*}$strip_ys] / [llength $strip_ys]}]]
  set old_feeds {}
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [inst_centre $a] 1] - [lindex [inst_centre $b] 1]}
  }}} $strip_leaves]
  set group_size 8
  set groups [expr {int(ceil(double([llength $ordered]) / $group_size))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set ys [lmap leaf $members { lindex [inst_centre $leaf] 1 }]
    set group_net [add_clock_buffer strip_$group $strip_root $strip_x [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    foreach leaf $members {
      set input [$leaf findITerm A]
      lappend old_feeds [$input getNet]
      $input disconnect
      $input connect $group_net
    }
  }
  foreach net [lsort -unique $old_feeds] {
    remove_unloaded $net
  }
  puts "east strip: [llength $strip_leaves] leaves in $groups groups under [$strip_root getName], fed from $feed_name"
}


# each copy's macros get a branch of their own at the level of the register leaves: a buffer at the copy's centre,
# fed from the net one level above the nearest leaf buffer, drives a buffer beside each macro's clock pins, so the
# macros are clocked with the registers without loading any register leaf
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_width [[[ord::get_db] findMaster $clock_buffer] getWidth]
set offset [expr {round(2.0 * $dbu)}]
set pins_by_macro {}
foreach iterm $macro_clock_pins {
  dict lappend pins_by_macro [$iterm getInst] $iterm
}
set macros_by_copy {}
dict for {macro pins} $pins_by_macro {
  regexp {^u_array([01])} [$macro getName] -> copy
  dict lappend macros_by_copy $copy $macro
}
dict for {copy macros} $macros_by_copy {
  set xs {}
  set ys {}
  foreach macro $macros {
    set box [[lindex [dict get $pins_by_macro $macro] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set leaf [nearest_leaf $leaves $x $y]
  set leaf_feed [[[driver_inst $leaf] findITerm A] getNet]
  set feed [[[driver_inst $leaf_feed] findITerm A] getNet]
  set branch [add_clock_buffer macro_copy$copy $feed $x $y]
  puts "copy $copy macros on [$branch getName], fed from [$feed getName]"

  # the pins sit on the macro's west edge when it is R0 and on its east edge when it is mirrored
  foreach macro $macros {
    set box [$macro getBBox]
    set pin_box [[lindex [dict get $pins_by_macro $macro] 0] getBBox]
    set x [expr {[$macro getOrient] eq "R0" ? [$box xMin] - $offset - $buffer_width : [$box xMax] + $offset}]
    set net [add_clock_buffer macro_[string map {. _ / _ \\ ""} [$macro getName]] $branch $x [$pin_box yMin]]
    foreach iterm [dict get $pins_by_macro $macro] {
      $iterm connect $net
    }
  }
}
# store compare launch
# the store line register feeds the compare against every CAM entry, and its paths into the entries' state, clock
# gate enables and the tail were the worst of the block (32 ps short at SS after extraction on route-3). its
# flip-flops get a leaf of their own, fed from the net two levels above their old leaf, so they launch about one
# buffer stage early. what they capture comes from the store port, with slack to spare
set launch_regs {}
set old_leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^store_line\\?\[} [$inst getName]] && [is_register $inst]} {
    lappend launch_regs $inst
    dict incr old_leaves [[[$inst findITerm CLK] getNet] getName]
  }
}
if {[llength $launch_regs] != 34} {
  error "expected 34 store_line flip-flops, found [llength $launch_regs]"
}
set old_leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $old_leaves] 0]]
set feed [input_net [driver_inst [input_net [driver_inst $old_leaf]]]]
set xs [lmap inst $launch_regs { lindex [inst_centre $inst] 0 }]
set ys [lmap inst $launch_regs { lindex [inst_centre $inst] 1 }]
set launch_net [add_clock_buffer store_line $feed [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
  [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
foreach inst $launch_regs {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $launch_net
}
foreach name [dict keys $old_leaves] {
  remove_unloaded [$block findNet $name]
}
puts "store_line: [llength $launch_regs] flip-flops on [$launch_net getName], fed from [$feed getName]"
global_connect
