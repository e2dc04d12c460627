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
