source flow/lib/session.tcl

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# every layer that the block uses is blocked whole, so the top routes around it and reaches the pins from the edge
set abstract $build_dir/views/$design_name.lef
file mkdir [file dirname $abstract]
write_abstract_lef -bloat_occupied_layers $abstract

# read back
set check_db [odb::dbDatabase_create]
odb::read_lef $check_db $tech_lef
odb::read_lef $check_db $abstract
set master [$check_db findMaster $design_name]
if {$master eq "NULL"} {
  error "$abstract holds no macro $design_name"
}
set problems {}

set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend problems "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}

# pins against ports
# each pin must keep the port's exact shapes, so it stays on its edge and layer, and the supply pins stay on the M7
# straps that the top's M8 reaches
proc shape_list {boxes} {
  set shapes {}
  foreach box $boxes {
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

proc pin_edge {shape width height} {
  lassign $shape layer x0 y0 x1 y1
  set edges {}
  if {$x0 <= 0} { lappend edges west }
  if {$x1 >= $width} { lappend edges east }
  if {$y0 <= 0} { lappend edges south }
  if {$y1 >= $height} { lappend edges north }
  return $edges
}

set width [$master getWidth]
set height [$master getHeight]
set supply_layer M7
set supply_straps {}
set counts {}
set pin_map {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "port $name has no pin"
    continue
  }
  set kind [string tolower [$bterm getSigType]]
  dict incr counts $kind
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend problems "pin $name is [$mterm getIoType] [$mterm getSigType], port is [$bterm getIoType] [$bterm getSigType]"
  }
  set port_shapes [shape_list [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]]
  set pin_shapes [shape_list [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
  if {$pin_shapes ne $port_shapes} {
    lappend problems "pin $name has shapes [lrange $pin_shapes 0 1], port [lrange $port_shapes 0 1]"
  }
  if {$kind in {power ground}} {
    set layers [lsort -unique [lmap shape $pin_shapes {lindex $shape 0}]]
    if {$layers ne $supply_layer} {
      lappend problems "supply pin $name has shapes on $layers, planned $supply_layer alone"
    }
    foreach shape $pin_shapes {
      dict lappend supply_straps $name [lindex $shape 1]
    }
    continue
  }
  foreach shape $pin_shapes {
    set edges [pin_edge $shape $width $height]
    if {[llength $edges] != 1} {
      lappend problems "pin $name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
      continue
    }
    regsub {\[\d+\]$} $name {} bus
    set key "$edges [lindex $shape 0]"
    set buses [expr {[dict exists $pin_map $key] ? [dict get $pin_map $key] : {}}]
    dict incr buses $bus
    dict set pin_map $key $buses
  }
}
set pin_count [llength [$master getMTerms]]
set port_count [llength [$block getBTerms]]
if {$pin_count != $port_count} {
  lappend problems "$pin_count pins for $port_count ports"
}

# supply straps
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strap_report {}
# the straps stand at the planned pitch, or, in a level with straps macro_strap_density times as close over its
# macros, at whole multiples of that finer pitch up to the planned one
set fine_pitch [expr {round($m7_strap_pitch * $dbu / ([info exists macro_strap_density] ? $macro_strap_density : 1))}]
foreach net {VDD VSS} {
  if {![dict exists $supply_straps $net]} {
    lappend problems "$net has no pin on $supply_layer"
    continue
  }
  set positions [lsort -integer [dict get $supply_straps $net]]
  set pitches [lsort -integer -unique [lmap left [lrange $positions 0 end-1] right [lrange $positions 1 end] {expr {$right - $left}}]]
  set planned [expr {round($m7_strap_pitch * $dbu)}]
  set wrong {}
  foreach pitch $pitches {
    if {$pitch % $fine_pitch != 0 || $pitch > $planned} {
      lappend wrong $pitch
    }
  }
  if {[llength $wrong]} {
    lappend problems "$net straps at pitches [lmap pitch $pitches {expr {double($pitch) / $dbu}}] um, planned\
      $m7_strap_pitch um[expr {$fine_pitch != $planned ? " and [expr {double($fine_pitch) / $dbu}] um over the macros" : ""}]"
  }
  lappend strap_report [format "%s %d straps on %s at %s um from x %.3f um" $net [llength $positions] $supply_layer \
    [join [lmap pitch $pitches {format %.2f [expr {double($pitch) / $dbu}]}] /] [expr {double([lindex $positions 0]) / $dbu}]]
}

# obstructions
set top_level [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
set expected {}
foreach layer [[$check_db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend expected [$layer getName]
  }
}
set blocked {}
set whole {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  if {[lsearch $blocked [$layer getName]] < 0} {
    lappend blocked [$layer getName]
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    dict set whole [$layer getName] 1
  }
}
if {[lsort $blocked] ne [lsort $expected]} {
  lappend problems "obstructions on [lsort $blocked], expected [lsort $expected]"
}
foreach layer $expected {
  if {![dict exists $whole $layer]} {
    lappend problems "the obstruction on $layer does not cover the outline"
  }
}

if {[llength $problems]} {
  error "$abstract does not match the block:\n[join [lrange $problems 0 19] \n]"
}

# pin map
set report $build_dir/reports/7_abstract.pins
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [format "size %.2f x %.2f um, %d pins (%s), obstructions on %s" [expr {double($width) / $dbu}] \
  [expr {double($height) / $dbu}] $pin_count $counts [join $blocked { }]]
foreach line $strap_report {
  puts $handle $line
}
puts $handle ""
puts $handle [format "%-6s %-6s %6s  %s" edge layer pins ports]
foreach key [lsort [dict keys $pin_map]] {
  set buses [dict get $pin_map $key]
  set total [tcl::mathop::+ {*}[dict values $buses]]
  set names [lmap {bus count} $buses {expr {$count > 1 ? "$bus\[$count\]" : $bus}}]
  puts $handle [format "%-6s %-6s %6d  %s" {*}$key $total [join $names { }]]
}
close $handle
puts [exec cat $report]
