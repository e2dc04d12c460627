source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl

# databases in flow order, the last one timed
set stages {}
foreach {stage variable} {place HOLD_PLACE_DB cts HOLD_CTS_DB grt HOLD_GRT_DB route HOLD_ROUTE_DB} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {![file exists $::env($variable)]} {
      error "$variable names $::env($variable), which does not exist"
    }
    lappend stages $stage $::env($variable)
  }
}
if {[dict size $stages] < 1} {
  error "name the databases in HOLD_PLACE_DB, HOLD_CTS_DB, HOLD_GRT_DB and HOLD_ROUTE_DB"
}
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "func"}]
set hold_margin_ps [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]

proc is_delay_master {name} {
  return [regexp {^(BUF|HB|DLY)} $name]
}

# a buffer counts as added for hold when it is new at its stage and drives no clock net
proc hold_buffer_names {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![is_delay_master [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
    if {[regexp {^(clk|delaybuf|clkbuf)} [$inst getName]]} continue
    dict set found [$inst getName] 1
  }
  return $found
}

# hold buffers that are new at each stage
set inserted {}
set previous ""
set last_stage [lindex [dict keys $stages] end]
dict for {stage path} $stages {
  if {$stage eq $last_stage} {
    read_db $path
    set names [hold_buffer_names [ord::get_db_block]]
  } else {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set names [hold_buffer_names [[$db getChip] getBlock]]
    odb::dbDatabase_destroy $db
  }
  if {$previous ne ""} {
    dict set inserted $stage [dict keys [dict filter $names script {name value} {
      expr {![dict exists $previous $name]}
    }]]
  }
  set previous $names
}
set stage_of {}
dict for {stage names} $inserted {
  foreach name $names {
    dict set stage_of $name $stage
  }
}

set ::clock_tree_built 1
read_constraints $mode
set_estimate_rc
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}

# clock arrival of every register and macro clock pin, midway between early and late
set arrival {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set arrival [get_full_name $pin] $corner [expr {$time * 1e12}]
    }
  }
}
set corners [lsort [dict keys [dict get $arrival [lindex [dict keys $arrival] 0]]]]

proc unescaped {name} {
  return [string map {\\ ""} $name]
}

proc path_class {start end} {
  set start_name [unescaped [get_full_name $start]]
  set end_name [unescaped [get_full_name $end]]
  if {[regexp {/SI$} $end_name] || [string match u_scan_lockup* $end_name] || [string match scan_out* $end_name]} {
    return scan
  }
  if {[string match u_drain.read_line* $start_name] && [string match u_drain.g_slot*held_line* $end_name]} {
    return drain
  }
  if {[string match *fill_* $start_name] || [string match *fill_* $end_name]} {
    return fill
  }
  foreach pin [list $start $end] {
    if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      return macro
    }
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return port
  }
  return other
}

# the clock pin of a register or macro that the arrival table knows, read clock first
proc clock_pin {inst} {
  upvar #0 arrival arrival
  set found ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set name [unescaped "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $arrival $name] && ($found eq "" || [[$iterm getMTerm] getName] eq "rclk")} {
      set found [list $name $net]
    }
  }
  return $found
}

# launch and capture of a path: clock pins, leaves and whether each leaf is gated
proc path_figures {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set figures [dict create class [path_class $start $end] endpoint [get_full_name $end] \
    slack [sta::time_sta_ui [$path_end slack]]]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return $figures
  }
  set launch [clock_pin [sta::sta_to_db_inst [$start instance]]]
  set capture [clock_pin [sta::sta_to_db_inst [$end instance]]]
  if {![llength $launch] || ![llength $capture]} {
    return $figures
  }
  lassign $launch launch_pin launch_leaf
  lassign $capture capture_pin capture_leaf
  dict set figures launch_pin $launch_pin
  dict set figures capture_pin $capture_pin
  dict set figures launch_leaf [$launch_leaf getName]
  dict set figures capture_leaf [$capture_leaf getName]
  dict set figures same_leaf [expr {$launch_leaf eq $capture_leaf}]
  dict set figures launch_gated [expr {[gate_output $launch_leaf] ne ""}]
  dict set figures capture_gated [expr {[gate_output $capture_leaf] ne ""}]
  return $figures
}

proc worst_through {pin} {
  return [lindex [find_timing_paths -path_delay min -through $pin -sort_by_slack] 0]
}

# the last buffer of a chain of hold buffers stands for the chain
proc chain_end {inst} {
  upvar #0 stage_of stage_of
  while 1 {
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $loads] != 1 || ![dict exists $stage_of [[lindex $loads 0] getName]]} {
      return $inst
    }
    set inst [lindex $loads 0]
  }
}

# every hold buffer by the worst hold path through it
set block [ord::get_db_block]
set buffer_figures {}
set chain_figures {}
set unresolved 0
foreach name [dict keys $stage_of] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr unresolved
    continue
  }
  set last [[chain_end $inst] getName]
  if {![dict exists $chain_figures $last]} {
    set path_end [worst_through [get_pins [unescaped $last]/Y]]
    dict set chain_figures $last [expr {$path_end eq "" ? "" : [path_figures $path_end]}]
  }
  if {[dict get $chain_figures $last] eq ""} {
    incr unresolved
    continue
  }
  dict set buffer_figures $name [dict get $chain_figures $last]
}

# every endpoint under the margin
set endpoint_figures {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin_ps -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack] {
  set figures [path_figures $path_end]
  set key [dict get $figures endpoint]
  if {![dict exists $endpoint_figures $key]} {
    dict set endpoint_figures $key $figures
  }
}

proc skew_of {figures corner} {
  upvar #0 arrival arrival
  if {![dict exists $figures launch_pin]} {
    return ""
  }
  set launch [dict get $figures launch_pin]
  set capture [dict get $figures capture_pin]
  if {![dict exists $arrival $launch $corner] || ![dict exists $arrival $capture $corner]} {
    return ""
  }
  return [expr {[dict get $arrival $launch $corner] - [dict get $arrival $capture $corner]}]
}

proc summary {values} {
  if {![llength $values]} {
    return [format "%6s %6s" - -]
  }
  set sorted [lsort -real $values]
  return [format "%6.1f %6.1f" [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted 0]]
}

# one row a class over a set of paths: count, skew median and minimum per corner, leaves
proc class_rows {figures_by_key title {buffer_counts {}}} {
  upvar #0 corners corners
  set classes {scan drain fill macro port other}
  puts ""
  puts $title
  set header [format "%-6s %7s %6s" class [expr {[dict size $buffer_counts] ? "buffers" : ""}] paths]
  foreach corner $corners {
    append header [format " %13s" "skew_$corner"]
  }
  append header [format " %9s %9s %9s %9s %9s %8s" same_leaf free>free free>gate gate>free gate>gate worst]
  puts $header
  foreach class $classes {
    set rows [dict filter $figures_by_key script {key figures} { expr {[dict get $figures class] eq $class} }]
    set count [dict size $rows]
    set buffers [expr {[dict exists $buffer_counts $class] ? [dict get $buffer_counts $class] : ""}]
    set line [format "%-6s %7s %6d" $class $buffers $count]
    set kinds [dict create same 0 ff 0 fg 0 gf 0 gg 0]
    set worst ""
    foreach corner $corners {
      set values {}
      dict for {key figures} $rows {
        set skew [skew_of $figures $corner]
        if {$skew ne ""} {
          lappend values $skew
        }
      }
      append line " [summary $values]"
    }
    dict for {key figures} $rows {
      set slack [dict get $figures slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {![dict exists $figures launch_pin]} continue
      if {[dict get $figures same_leaf]} { dict incr kinds same }
      set kind [expr {[dict get $figures launch_gated] ? "g" : "f"}][expr {[dict get $figures capture_gated] ? "g" : "f"}]
      dict incr kinds $kind
    }
    append line [format " %9d %9d %9d %9d %9d %8s" [dict get $kinds same] [dict get $kinds ff] [dict get $kinds fg] \
      [dict get $kinds gf] [dict get $kinds gg] [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
    puts $line
  }
}

# by stage and class
puts "mode $mode, timed on [lindex [dict values $stages] end], hold margin $hold_margin_ps ps"
puts "skew is the launch clock arrival minus the capture clock arrival in ps, median and minimum"
set stage_header [format "%-6s" class]
foreach stage [dict keys $inserted] {
  append stage_header [format " %6s" $stage]
}
puts ""
puts "hold buffers by stage of insertion"
puts "$stage_header  total"
set classes {scan drain fill macro port other}
foreach class $classes {
  set line [format "%-6s" $class]
  set total 0
  foreach stage [dict keys $inserted] {
    set count 0
    dict for {name figures} $buffer_figures {
      if {[dict get $figures class] eq $class && [dict get $stage_of $name] eq $stage} {
        incr count
      }
    }
    append line [format " %6d" $count]
    incr total $count
  }
  puts [format "%s %6d" $line $total]
}
set line [format "%-6s" all]
foreach stage [dict keys $inserted] {
  append line [format " %6d" [llength [dict get $inserted $stage]]]
}
puts [format "%s %6d" $line [dict size $stage_of]]
if {$unresolved} {
  puts "$unresolved buffers of the earlier stages are gone or lie on no timed path"
}

set buffer_counts [dict create scan 0 drain 0 fill 0 macro 0 port 0 other 0]
set paths_by_endpoint {}
dict for {name figures} $buffer_figures {
  dict incr buffer_counts [dict get $figures class]
  dict set paths_by_endpoint [dict get $figures endpoint] $figures
}
class_rows $paths_by_endpoint "buffered endpoints, worst path through their buffers" $buffer_counts
class_rows $endpoint_figures "endpoints under the margin"

# worst endpoints of each class, with the leaf nets of launch and capture
puts ""
puts "worst endpoints under the margin"
foreach class {scan drain fill macro port other} {
  set rows [dict values [dict filter $endpoint_figures script {key figures} { expr {[dict get $figures class] eq $class} }]]
  foreach figures [lrange [lsort -command {apply {{a b} {
    expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1}
  }}} $rows] 0 2] {
    set leaves ""
    if {[dict exists $figures launch_pin]} {
      set leaves "[dict get $figures launch_pin] on [dict get $figures launch_leaf] to [dict get $figures capture_leaf]"
    }
    puts [format "%-6s %7.1f %s %s" $class [dict get $figures slack] [dict get $figures endpoint] $leaves]
  }
}

# scan links whose two flops share a leaf net, buffers between them aside
proc through_buffers {net} {
  while {[set driver [driver_inst $net]] ne "NULL" && [is_delay_master [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  return $driver
}
set links 0
set shared 0
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set source [through_buffers [$input getNet]]
  if {$source eq "NULL" || ![string match SDFH* [[$source getMaster] getName]]} continue
  incr links
  if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    incr shared
  }
}
puts ""
puts "scan links between flops: $links, on one leaf net: $shared"

set problems {}
if {![dict size $stage_of] && [dict size $stages] > 1} {
  lappend problems "no hold buffer found between the databases"
}
if {!$links} {
  lappend problems "no scan link found"
}
if {$unresolved > [dict size $stage_of] / 2} {
  lappend problems "$unresolved of [dict size $stage_of] hold buffers lie on no timed path"
}
if {[llength $problems]} {
  error [join $problems "; "]
}
