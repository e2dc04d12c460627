# margins of the grade
# the grade aims at 10 ps of setup and hold at sign-off. on release 1.0 the final extraction read 1.1 ps of setup and
# 1.4 ps of hold below the margins of this repair, so the grade repairs to 15 ps and 16 ps on the extracted route
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
repair_design_rules -slew_margin $design_rule_margin_pct -cap_margin $design_rule_margin_pct
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 16 -verbose
unset_dont_use $slvt_cells
apply_dont_use
