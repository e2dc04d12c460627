# margins of the grade
# the grade aims at 10 ps of setup and hold at sign-off, and on release 1.0 the final extraction read 1.1 ps of
# setup and 1.4 ps of hold below the margins of this repair. a hold margin of 16 ps put 1,195 more buffers on the
# scan shift inputs and left 6,325 nets for the route, so hold is repaired to 12 ps
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_design_rules -slew_margin $design_rule_margin_pct -cap_margin $design_rule_margin_pct
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 12 -verbose
unset_dont_use $slvt_cells
apply_dont_use

# every signal net is routed again
# the repair's 700 cells lie among the CAM's and the drain's wires, and a route of the touched nets alone stopped at
# 589 violations against the kept wires for 50 iterations, so every net but the clock tree's counts as touched and
# the route starts again from the guides. the clock nets keep their wires, so the tree's timing stays as routed
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    dict unset pins_before [$net getName]
  }
}
