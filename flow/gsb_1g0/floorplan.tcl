set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# release 1.0
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $release_floorplan
set release_block [[$release_db getChip] getBlock]

# outline
set die [$release_block getDieArea]
set core [$release_block getCoreArea]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
  -core_area [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: cells %.1f um2, core %.3f x %.3f um" [cell_area] [um [$core dx]] [um [$core dy]]]

# macros where release 1.0 has them
set placed_macros 0
foreach release_inst [$release_block getInsts] {
  if {![[$release_inst getMaster] isBlock]} continue
  set inst [$block findInst [$release_inst getName]]
  if {$inst eq "NULL"} {
    error "macro [$release_inst getName] of release 1.0 is not in this netlist"
  }
  $inst setOrient [$release_inst getOrient]
  $inst setLocation {*}[$release_inst getLocation]
  $inst setPlacementStatus FIRM
  incr placed_macros
}
if {$placed_macros != 18} {
  error "release 1.0 has $placed_macros macros, not 18"
}

# rows and taps
set halo_x [snap 1.08 $site_width]
set halo_y [expr {4 * $row_height}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# each pin takes the layer and shape that it has in release 1.0, so the abstract and the pin order are the same
set tech [ord::get_db_tech]
set copied_pins 0
foreach release_term [$release_block getBTerms] {
  # the supply pins are the grid's, which pdn.tcl builds as in release 1.0
  if {[$release_term getSigType] in {POWER GROUND}} continue
  set term [$block findBTerm [$release_term getName]]
  if {$term eq "NULL"} {
    error "port [$release_term getName] of release 1.0 is not in this netlist"
  }
  foreach release_pin [$release_term getBPins] {
    set pin [odb::dbBPin_create $term]
    foreach box [$release_pin getBoxes] {
      odb::dbBox_create $pin [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $pin setPlacementStatus [$release_pin getPlacementStatus]
  }
  incr copied_pins
}
if {$copied_pins != [llength [$block getBTerms]]} {
  error "release 1.0 has $copied_pins ports and this netlist [llength [$block getBTerms]]"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
