source flow/lib/session.tcl

# where the ECO changed the layout: the added cells' area and extent, and the wire of the routed nets by layer
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $build_dir/5_eco_cells.txt]
set cells [split [string trim [read $handle]] \n]
close $handle
set area 0.0
set box {}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed cell $name is not in the final database"
  }
  set bbox [$inst getBBox]
  set area [expr {$area + double([$bbox getDX]) * [$bbox getDY] / $dbu / $dbu}]
  set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {![llength $box]} {
    set box $edges
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
      [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
  }
}
lassign $box x0 y0 x1 y1
puts [format "%d cells added or changed, %.1f um2, within x %.1f to %.1f um and y %.1f to %.1f um" [llength $cells] \
  $area [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]

# wire of the nets that the patch changed, by layer
set handle [open $build_dir/5_eco_nets.txt]
set nets [split [string trim [read $handle]] \n]
close $handle
set lengths {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        set length [expr {double(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $dbu}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getLayer] getName]
    }
  }
}
foreach layer [lsort [dict keys $lengths]] {
  puts [format "%s %.1f um" $layer [dict get $lengths $layer]]
}
