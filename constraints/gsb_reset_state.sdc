# reset state of the core on cfg_clk
# the core's domain reset reaches a two-flop synchronizer on cfg_clk and stands for many cfg_clk cycles, so its path
# is bounded to one clk period, and the clocks are asynchronous, so it has no hold check
set reset_state_sync [get_cells {u_cfg_crossing.u_core_reset_sync.stage1*}]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -to $reset_state_sync
set_false_path -hold -to $reset_state_sync
