# ECO 2's new flip-flops on the scan chains: each one is a scan flip-flop and joins the configuration domain's head
# of chain 7, beside a flip-flop of its own clock leaf, so the chain crosses no leaf boundary that it did not cross
# before and every other chain keeps its stitching. needs flow/lib/scan.tcl and the constraints read

# the scan twin of a plain flip-flop master of the netlist
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    error "$master_name has no scan twin"
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

# scan inputs, lockup latch inputs and the output gate's input that the net reaches, through buffers and hold delay
# cells at most
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master]) ||
        ($pin eq "A" && [string match u_scan_out_gate* [$inst getName]])} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc chain_output {inst} {
  return [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
}

# the cells of a chain in shift order, from its scan input to its output gate, which ends the list
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set cells {}
  set net [port_net scan_in\[$chain\]]
  while 1 {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      error "scan chain $chain reaches [llength $next] scan inputs after [llength $cells] cells"
    }
    set inst [lindex $next 0]
    lappend cells $inst
    if {[string match u_scan_out_gate* [$inst getName]]} break
    if {[llength $cells] > 100000} {
      error "scan chain $chain does not end"
    }
    set net [chain_output $inst]
  }
  if {[[lindex $cells end] getName] ne "u_scan_out_gate$chain"} {
    error "scan chain $chain ends in [[lindex $cells end] getName]"
  }
  return $cells
}

# each new flip-flop, or the two stages of a new synchronizer as one unit, follows the flip-flop of chain 7's head
# that is nearest to it on its own clock leaf, and takes that flip-flop's scan enable net. a first synchronizer stage
# keeps its second stage as its successor. returns the cells whose scan input was connected again
proc stitch_new_flops {new_insts} {
  set block [ord::get_db_block]
  set domain_of {}
  foreach clock {clk cfg_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domain_of $inst $clock
      }
    }
  }
  foreach inst $new_insts {
    if {![dict exists $domain_of $inst] || [dict get $domain_of $inst] ne "cfg_clk"} {
      error "new flip-flop [$inst getName] is no scan flip-flop on cfg_clk"
    }
  }
  set pairs [synchronizer_pairs $domain_of]

  # chain 7's head, the configuration domain's flip-flops ahead of the lockup latch
  set cells [trace_chain 7]
  set names [lmap cell $cells { $cell getName }]
  set lockup [lsearch -exact $names u_scan_lockup7]
  if {$lockup < 1} {
    error "chain 7 has no configuration head ahead of u_scan_lockup7"
  }
  set head [lrange $cells 0 [expr {$lockup - 1}]]
  foreach inst $new_insts {
    if {$inst in $cells} {
      error "new flip-flop [$inst getName] is already on chain 7"
    }
  }

  # units: a new first stage carries its new second stage
  set seconds {}
  dict for {first second} $pairs {
    if {$first in $new_insts} {
      if {$second ni $new_insts} {
        error "new synchronizer stage [$first getName] feeds the released [$second getName]"
      }
      lappend seconds $second
    }
  }
  set after {}
  foreach inst $new_insts {
    if {$inst in $seconds} continue
    set leaf [[$inst findITerm CLK] getNet]
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance ""
    foreach candidate $head {
      # a released first stage keeps its second stage as its successor
      if {[dict exists $pairs $candidate] || [[$candidate findITerm CLK] getNet] ne $leaf} continue
      lassign [inst_centre $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no flip-flop of chain 7's head is on the leaf [$leaf getName] of [$inst getName]"
    }
    set unit [with_second_stages [list $inst] $pairs]
    dict lappend after $best [list $best_distance $unit]
    puts [format "%s follows %s on chain 7, %.1f um away, on %s" [join [lmap cell $unit { $cell getName }] " then "] \
      [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$leaf getName]]
  }

  # after each anchor its units, nearest first. the first unit takes the net that fed the anchor's successor, so any
  # buffer on that link stays with it, and the successor takes the last unit's output. every other link of the
  # chains keeps its net
  set scan_pin {inst {
    return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
  }}
  set rewired {}
  set count [llength $head]
  for {set index 0} {$index < [llength $head]} {incr index} {
    set anchor [lindex $head $index]
    if {![dict exists $after $anchor]} continue
    set successor [lindex $cells [expr {$index + 1}]]
    set successor_pin [apply $scan_pin $successor]
    set previous [$successor_pin getNet]
    $successor_pin disconnect
    foreach entry [lsort -real -index 0 [dict get $after $anchor]] {
      foreach inst [lindex $entry 1] {
        [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
        set pin [apply $scan_pin $inst]
        if {[$pin getNet] ne "NULL"} {
          $pin disconnect
        }
        $pin connect $previous
        lappend rewired $inst
        set previous [chain_output $inst]
        incr count
      }
    }
    $successor_pin connect $previous
    lappend rewired $successor
  }
  puts "chain 7's head: [llength $head] flip-flops before, $count after, [llength $rewired] scan inputs connected"
  return $rewired
}

# every chain traced in the database, written as the chain list, with every flip-flop on exactly one chain
proc write_scan_chains {chain_count path} {
  set block [ord::get_db_block]
  set on_chain {}
  set handle [open $path w]
  puts $handle "chain\tposition\tinstance\tmaster"
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    set length 0
    foreach cell [trace_chain $chain] {
      set name [$cell getName]
      puts $handle "$chain\t$position\t$name\t[[$cell getMaster] getName]"
      if {[string match SDFH* [[$cell getMaster] getName]]} {
        if {[dict exists $on_chain $name]} {
          error "$name is on chains [dict get $on_chain $name] and $chain"
        }
        dict set on_chain $name $chain
        incr length
      }
      incr position
    }
    lappend lengths $length
  }
  close $handle
  set off {}
  set flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      incr flops
      if {![dict exists $on_chain [$inst getName]]} {
        lappend off [$inst getName]
      }
    }
  }
  if {[llength $off]} {
    error "[llength $off] of $flops flip-flops are on no scan chain: [lrange $off 0 9]"
  }
  puts "scan chains: [join $lengths { }] flip-flops, all $flops of the block"
  return $lengths
}
