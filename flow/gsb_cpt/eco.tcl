# margins of the compact outline
# the level aims at 10 ps of setup at SS and of hold at FF at sign-off. the grade, repaired to 12 ps of hold and
# routed again in full, lost 5.1 ps of hold at FF to the route, so hold is repaired to 15 ps here
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_design_rules -slew_margin $design_rule_margin_pct -cap_margin $design_rule_margin_pct
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 15 -verbose
unset_dont_use $slvt_cells
apply_dont_use

# every net is routed again, the clock tree's too
# a route of the 1,318 nets that the repair touched held at nine violations against the kept wires in the CAM and
# then grew (run eco-cpt-1), and a route of every signal net with the clock tree's wires kept held at 30 violations
# from its eighth iteration (eco-cpt-2), as no net could move round the kept clock wires there. so every net counts as
# touched and the route starts again from the guides, as the level's trial detailed route did, which converged
# (route-cpt-1). the clock nets are routed again with their non-default rule, and the repair's hold margin covers
# the change of the tree's wires
foreach net [$block getNets] {
  dict unset pins_before [$net getName]
}

# placement regions
# the detailed placer crashes in its padding check (signal 11 in dpl::PlacementDRC::checkPadding) when the cells that
# repair changed keep their padding inside the fill stages' regions, and the regions have placed their cells by
# now, so they are removed before the legalization
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# incremental global route
# the routed repair's incremental global route starts from a route of every net without the detailed route's own
# search, and in this outline it ends with a few gcells over capacity where the detailed route had none, so it is let
# through and the detailed route of the changed nets resolves them
set eco_route_options {-allow_congestion}
