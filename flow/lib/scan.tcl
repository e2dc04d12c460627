proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "port $name has no net"
  }
  return [$term getNet]
}

# the swap keeps the flop name, so equivalence still matches it
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![string match SDFH* $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
  }
  foreach entry $flops {
    lassign $entry inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "no master $scan_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
  }
  global_connect
  return [llength $flops]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# flops whose D the net reaches through buffers and inverters only
proc load_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[load_flops [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# a synchronizer first stage is a flop whose D comes from a raw reset port or from a flop of the other clock, through
# buffers and inverters at most
proc synchronizer_pairs {domain_of} {
  set pairs {}
  dict for {inst domain} $domain_of {
    set net [[$inst findITerm D] getNet]
    set source ""
    while {$net ne "NULL"} {
      set driver [driver_inst $net]
      if {$driver eq "NULL"} {
        foreach term [$net getBTerms] {
          if {[$term getName] in {rst_n cfg_rst_n}} {
            set source reset
          }
        }
        break
      }
      if {[dict exists $domain_of $driver]} {
        if {[dict get $domain_of $driver] ne $domain} {
          set source crossing
        }
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$source eq ""} continue
    set second [load_flops [[$inst findITerm QN] getNet]]
    if {[llength $second] != 1} {
      error "synchronizer stage [$inst getName] feeds [llength $second] flops"
    }
    dict set pairs $inst [lindex $second 0]
  }
  return $pairs
}

proc with_second_stages {insts pairs} {
  set flat {}
  foreach inst $insts {
    lappend flat $inst
    if {[dict exists $pairs $inst]} {
      lappend flat [dict get $pairs $inst]
    }
  }
  return $flat
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# up one half of the area and down the other, in bands of two rows that alternate direction, so a chain starts and
# ends near the south edge
proc order_by_location {insts band} {
  if {[llength $insts] < 2} {
    return $insts
  }
  set located [lmap inst $insts { list $inst {*}[inst_centre $inst] }]
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set ordered {}
  foreach part [list [lrange $located 0 [expr {$half - 1}]] [lrange $located $half end]] direction {up down} {
    set bands {}
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      lappend ordered {*}[lmap entry $row { lindex $entry 0 }]
    }
  }
  return $ordered
}

proc remove_dead_drivers {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
  set driver [driver_inst $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

proc stitch_scan_chains {chain_count chain_file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round(0.54 * $dbu)}]

  set domain_of {}
  foreach clock {clk cfg_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domain_of $inst $clock
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
      error "scan flop [$inst getName] is clocked by neither clk nor cfg_clk"
    }
  }

  # a synchronizer pair is stitched first stage then second stage, so the first stage feeds only its own second stage
  set pairs [synchronizer_pairs $domain_of]
  set seconds [dict values $pairs]
  set units {clk {} cfg_clk {}}
  dict for {inst domain} $domain_of {
    if {$inst ni $seconds} {
      dict lappend units $domain $inst
    }
  }

  # balanced chains, cfg_clk flops at the head of the last
  set ring [with_second_stages [order_by_location [dict get $units cfg_clk] $band] $pairs]
  set core_units [lsort -integer -index 1 [lmap inst [dict get $units clk] { list $inst {*}[inst_centre $inst] }]]
  set total [dict size $domain_of]
  set length [expr {int(ceil(double($total) / $chain_count))}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set want [expr {$chain == $chain_count - 1 ? $total : $length}]
    set picked {}
    set count 0
    while {$count < $want && $start < [llength $core_units]} {
      set inst [lindex $core_units $start 0]
      lappend picked $inst
      incr count [expr {[dict exists $pairs $inst] ? 2 : 1}]
      incr start
    }
    lappend chains [with_second_stages [order_by_location $picked $band] $pairs]
  }

  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
  set scan_enable [port_net scan_en]
  set handle [open $chain_file w]
  puts $handle "chain\tposition\tinstance\tmaster"
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set cells $flops
    if {$chain == $chain_count - 1 && [llength $ring]} {
      set lockup [odb::dbInst_create $block $lockup_master u_scan_lockup$chain]
      set cells [concat $ring [list $lockup] $flops]
      set flops [concat $ring $flops]
      [$lockup findITerm CLK] connect [port_net cfg_clk]
      $lockup setLocation {*}[inst_centre [lindex $ring end]]
      $lockup setPlacementStatus PLACED
    }
    set previous [port_net scan_in\[$chain\]]
    set position 0
    foreach inst $cells {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        [$inst findITerm D] connect $previous
        set previous [odb::dbNet_create $block u_scan_lockup${chain}_q]
        [$inst findITerm Q] connect $previous
      } else {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan_q]
          [$inst findITerm QN] connect $previous
        }
      }
      puts $handle "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]"
      incr position
    }
    # the output gate holds scan_out low while scan_en is low
    set gate [odb::dbInst_create $block $gate_master u_scan_out_gate$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    $gate setLocation {*}[inst_centre [lindex $cells end]]
    $gate setPlacementStatus PLACED
    set output [$block findBTerm scan_out\[$chain\]]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL"} {
      remove_dead_drivers $tied
    }
    set gated [odb::dbNet_create $block u_scan_out_gate${chain}_y]
    [$gate findITerm Y] connect $gated
    $output connect $gated
    puts $handle "$chain\t$position\t[$gate getName]\t[$gate_master getName]"
    lappend lengths [llength $flops]
  }
  close $handle
  global_connect
  return $lengths
}

# clock sinks of a net in tree order, depth first, nearest branch or flop first
proc tree_order {net here_name} {
  upvar 1 $here_name here
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DLL* $master]} {
      lappend children [list sink $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set below [$inst findITerm $output]
      if {$below ne "NULL" && [$below getNet] ne "NULL"} {
        lappend children [list branch $inst [$below getNet]]
      }
    }
  }
  set order {}
  while {[llength $children]} {
    set best 0
    set best_distance ""
    set index 0
    foreach child $children {
      lassign [inst_centre [lindex $child 1]] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set child [lindex $children $best]
    set children [lreplace $children $best $best]
    if {[lindex $child 0] eq "sink"} {
      lappend order [lindex $child 1]
      set here [inst_centre [lindex $child 1]]
    } else {
      lappend order {*}[tree_order [lindex $child 2] here]
    }
  }
  return $order
}

# scan inputs and lockup latch inputs that the net reaches, through buffers at most
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      lappend found [$iterm getInst]
    } elseif {[string match BUF* $master]} {
      lappend found {*}[scan_loads [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $found
}

# the chains are stitched before the tree exists, and neighbours on different leaves need hold buffers for the
# skew and derate between their branches. after the tree each chain keeps its flops, cfg_clk head, lockup latch and
# synchronizer pairs, and is ordered by the rank of its flops in the tree, so a shift crosses a leaf boundary only
# where the chain moves on to its next leaf
proc order_chains_by_leaf {chain_count chain_file} {
  set block [ord::get_db_block]
  set rank {}
  foreach clock {clk cfg_clk} {
    set here {0 0}
    foreach inst [tree_order [port_net $clock] here] {
      dict set rank $inst [dict size $rank]
    }
  }

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cells {}
    set net [port_net scan_in\[$chain\]]
    while {[llength [set next [scan_loads $net]]] == 1} {
      set inst [lindex $next 0]
      lappend cells $inst
      set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
    }
    if {[llength $next] > 1} {
      error "scan chain $chain forks after [llength $cells] cells"
    }
    set gate [$block findInst u_scan_out_gate$chain]
    if {$gate eq "NULL" || [[$gate findITerm A] getNet] ne $net} {
      error "scan chain $chain does not end in u_scan_out_gate$chain"
    }
    dict set chains $chain [concat $cells [list $gate]]
  }

  set domain_of {}
  foreach clock {clk cfg_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domain_of $inst $clock
      }
    }
  }
  set pairs [synchronizer_pairs $domain_of]
  set seconds [dict values $pairs]

  set handle [open $chain_file w]
  puts $handle "chain\tposition\tinstance\tmaster"
  set dead {}
  dict for {chain cells} $chains {
    set gate [lindex $cells end]
    set body [lrange $cells 0 end-1]
    set lockup [lsearch -inline -glob [lmap cell $body { $cell getName }] u_scan_lockup*]
    set segments [list $body]
    if {$lockup ne ""} {
      set split [lsearch -exact [lmap cell $body { $cell getName }] $lockup]
      set segments [list [lrange $body 0 [expr {$split - 1}]] [lrange $body [expr {$split + 1}] end]]
    }
    set head [[[lindex $body 0] findITerm SI] getNet]

    set ordered {}
    foreach segment $segments {
      set units [lmap inst $segment { expr {$inst in $seconds ? [continue] : $inst} }]
      foreach inst $units {
        if {![dict exists $rank $inst]} {
          error "[$inst getName] of chain $chain is no sink of a clock tree"
        }
      }
      set ranked [lsort -integer -index 0 [lmap inst $units { list [dict get $rank $inst] $inst }]]
      set units [lmap entry $ranked { lindex $entry 1 }]
      lappend ordered [with_second_stages $units $pairs]
    }

    foreach inst $body {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm D]
      } else {
        set pin [$inst findITerm SI]
      }
      lappend dead [$pin getNet]
      $pin disconnect
    }
    set gate_input [$gate findITerm A]
    lappend dead [$gate_input getNet]
    $gate_input disconnect

    set cells [lindex $ordered 0]
    if {$lockup ne ""} {
      set latch [$block findInst $lockup]
      lappend cells $latch {*}[lindex $ordered 1]
      $latch setLocation {*}[inst_centre [lindex $ordered 0 end]]
    }
    set previous $head
    set position 0
    foreach inst $cells {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        [$inst findITerm D] connect $previous
        set previous [[$inst findITerm Q] getNet]
      } else {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan_q]
          [$inst findITerm QN] connect $previous
        }
      }
      puts $handle "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]"
      incr position
    }
    $gate_input connect $previous
    $gate setLocation {*}[inst_centre [lindex $cells end]]
    puts $handle "$chain\t$position\t[$gate getName]\t[[$gate getMaster] getName]"
  }
  close $handle

  # buffers that fed only the old neighbours
  foreach net [lsort -unique $dead] {
    set driver [driver_inst $net]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      remove_dead_drivers $net
    }
  }
  global_connect
}
