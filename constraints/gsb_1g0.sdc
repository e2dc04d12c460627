if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# clocks
# the 1.0 GHz grade, whose clk port budgets keep their share of the 1111 ps period of release 1.0
set core_period 1000
if {$mode eq "func"} {
  create_clock -name clk -period $core_period [get_ports clk]
  create_clock -name cfg_clk -period 20000 [get_ports cfg_clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
}
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# the implementation flow sets scan_enable_free, because OpenROAD repair skips a net under case analysis and an ICG
# held open passes no clock edge in OpenSTA
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  if {$mode eq "func"} {
    # functional mode holds scan_en low, so every scan flop takes D and every clock gate follows its enable
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # shift mode holds scan_en high, so the chains shift and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have only a typical Liberty view, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

# store and load ports
set requests [get_ports {st_req_* ld0_req_* ld1_req_*}]
set_input_delay {*}$core -max 400 $requests
set_input_delay {*}$core -min 0 $requests
set responses [get_ports {ld0_rsp_* ld1_rsp_*}]
set_output_delay {*}$core -max 450 $responses
set_output_delay {*}$core -min 0 $responses
set status [get_ports {st_ready st_overflow}]
set_output_delay {*}$core -max 450 $status
set_output_delay {*}$core -min 0 $status

# retire port
set retire [get_ports {ret_*}]
set_input_delay {*}$core -max 450 $retire
set_input_delay {*}$core -min 0 $retire

# l1 write port
set l1_write [get_ports {l1w_valid l1w_addr* l1w_data* l1w_be*}]
set_output_delay {*}$core -max 400 $l1_write
set_output_delay {*}$core -min 0 $l1_write
set_input_delay {*}$core -max 400 [get_ports l1w_ready]
set_input_delay {*}$core -min 0 [get_ports l1w_ready]

# fill bus
set fill_in [get_ports {fill_in_*}]
set_input_delay {*}$core -max 500 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set fill_out [get_ports {fill_out_*}]
set_output_delay {*}$core -max 500 $fill_out
set_output_delay {*}$core -min 0 $fill_out

# configuration ring
set ring_in [get_ports {cfg_in_* cfg_node_id*}]
set_input_delay {*}$ring -max 8000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {cfg_out_*}]
set_output_delay {*}$ring -max 8000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# resets
set_input_delay {*}$core -max 450 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 8000 [get_ports cfg_rst_n]
set_input_delay {*}$ring -min 0 [get_ports cfg_rst_n]
# rst_n feeds only its reset synchronizer and is asynchronous to the tree, so it is bounded to one clk period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# cfg_rst_n feeds only its reset synchronizer and is asynchronous to the tree, so it is bounded to one cfg_clk period
set_max_delay 20000 -ignore_clock_latency -from [get_ports cfg_rst_n]

# scan ports
# chain 7 starts on cfg_clk flops, so scan_in[7] is timed against cfg_clk
if {$mode eq "func"} {
  set scan_budget 450
} else {
  set scan_budget 2000
}
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set_input_delay {*}$core -max $scan_budget $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_input_delay {*}$ring -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
if {$mode eq "func" && [info exists ::scan_enable_free] && $::scan_enable_free} {
  # scan_en changes only between shift and capture, and its tree reaches both clocks, so in the flow it is bounded to
  # what shift needs (10 ns less the 2 ns budget)
  set_max_delay 8000 -ignore_clock_latency -from [get_ports scan_en]
}

# clock crossings
# synthesis can name a capture register after the net it drives outside u_cfg_crossing, so the exceptions start at
# the unit's launching registers and end at any register of the other clock
proc crossing_sources {clock_name} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    if {[string match u_cfg_crossing* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "u_cfg_crossing holds no register on $clock_name"
  }
  return $found
}
set ring_sources [crossing_sources cfg_clk]
set core_sources [crossing_sources clk]
# the request bit reaches a two-flop synchronizer and the held data is captured only after the synchronized request,
# so ring-to-core paths are bounded to one clk period
set_max_delay $core_period -ignore_clock_latency -from $ring_sources -to [all_registers -clock clk]
# the two clocks are asynchronous, so ring-to-core paths have no hold check
set_false_path -hold -from $ring_sources -to [all_registers -clock clk]
# the same handshake carries counter snapshots from the core to the ring, bounded to one clk period
set_max_delay $core_period -ignore_clock_latency -from $core_sources -to [all_registers -clock cfg_clk]
# the two clocks are asynchronous, so core-to-ring paths have no hold check
set_false_path -hold -from $core_sources -to [all_registers -clock cfg_clk]
source [file join [file dirname [info script]] gsb_reset_state.sdc]

# scan lockup latch
set lockup [get_cells -quiet u_scan_lockup7]
if {[llength $lockup]} {
  if {$mode eq "func"} {
    # the latch feeds only the scan input of the first clk flop of chain 7, which is selected only in shift mode where
    # both clocks share one waveform, so in functional mode the path is bounded to one clk period
    set_max_delay $core_period -ignore_clock_latency -from $lockup
    # the two clocks are asynchronous in functional mode, so the latch output has no hold check there
    set_false_path -hold -from $lockup
  }
}
