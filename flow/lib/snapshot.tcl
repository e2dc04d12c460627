# what a round of the routed repair compares against once its edits are made: each cell's master, location and
# orientation, and each net's pins (finish_routed_repair in flow/lib/eco.tcl reads both)
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc pin_snapshot {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}
