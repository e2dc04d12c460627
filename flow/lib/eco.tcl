# the end of a round of the routed repair, after its repairs: the cells that repair added, resized or moved are
# legalized, the nets that it changed lose their wires, and the incremental global route gives them guides. the
# outputs are named after the round (out): its database (out_place.odb), guides, nets to route again and changed
# cells, which the round's route (flow/stages/eco_route.tcl) reads. the cells and pins before repair are the
# session's cells_before and pins_before, and eco_route_options, if set, adds options to the global route
proc finish_routed_repair {out} {
  global block build_dir cells_before pins_before eco_route_options
  # legalization
  # cells that repair left alone are locked, so that only new and resized cells move and the rest keep their wires
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # a new cell that abuts an old one can take the access points of the old cell's pins, which the router then reports
  # as DRT-1231 on a net that was never touched, so new and resized cells keep one site from their neighbours
  set changed_insts [lmap name [dict keys $changed] { $block findInst $name }]
  if {[llength $changed_insts]} {
    set_placement_padding -instances [get_cells [lmap inst $changed_insts { string map {\\ ""} [$inst getName] }]] \
      -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  puts "[dict size $changed] cells added or resized"

  # changed nets
  set rerouted 0
  set rerouted_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {!$touched} continue
    incr rerouted
    dict set rerouted_nets $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$rerouted nets to route again"

  # routing
  if {![info exists eco_route_options]} {
    set eco_route_options {}
  }
  global_route -end_incremental {*}$eco_route_options -congestion_report_file $build_dir/reports/${out}_congestion.rpt
  write_guides $build_dir/$out.guide

  # the repaired and legalized database, with the nets to route again and the cells added or resized, is the input of
  # the routed repair's route
  set handle [open $build_dir/${out}_nets.txt w]
  puts $handle [join [lsort [dict keys $rerouted_nets]] \n]
  close $handle
  set handle [open $build_dir/${out}_cells.txt w]
  puts $handle [join [lsort [dict keys $changed]] \n]
  close $handle
  report_stage ${out}_place 0
  write_db $build_dir/${out}_place.odb
}
