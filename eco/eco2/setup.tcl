source flow/gsb/setup.tcl

# ECO 2 adds the synchronizer of the core reset on cfg_clk, whose exception stands in a file of its own
set sdc_file constraints/gsb_eco2.sdc
