source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/clocks.tcl

read_db $build_dir/3_stitch.odb
read_constraints func
set_estimate_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_dont_use

# port buffers
# every data input and output gets a buffer beside its pin, so no port meets logic directly and the port's wire
# stays short. a few inputs came out of synthesis straight into gates, and outputs straight from registers
set block [ord::get_db_block]
set port_buffer_cell [lindex $port_buffer 0]
set added_port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$term getName] in {clk cfg_clk}} continue
  set pin_box [$term getBBox]
  set location [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMin] / 1000.0}]]
  set sta_net [get_nets [string map {\\ ""} [$net getName]]]
  if {[$term getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set load_pins [lmap iterm $loads { get_pins [string map {\\ ""} [$iterm getName]] }]
    insert_buffer -buffer_cell $port_buffer_cell -net $sta_net -load_pins $load_pins -location $location \
      -buffer_name port_buffer_[incr added_port_buffers] -net_name port_net_$added_port_buffers
  } else {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ([string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1)} continue
    insert_buffer -buffer_cell $port_buffer_cell -net $sta_net -load_pins [get_ports [$term getName]] \
      -location $location -buffer_name port_buffer_[incr added_port_buffers] -net_name port_net_$added_port_buffers
  }
}
puts "$added_port_buffers port buffers added"
estimate_parasitics -placement

# design rules
repair_design_rules

# setup at the slow corner, ideal clocks
repair_timing -setup -repair_tns 100 -verbose

# gate cloning in setup repair can leave slews over the limit, so the design rules are repaired again
repair_design_rules
run_hook repair

global_connect
report_stage 3_repair
set counts [cell_counts]
set slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
if {$slvt_pct > $slvt_limit_pct} {
  error [format "SLVT is %.1f%% of cells, over the %d%% limit" $slvt_pct $slvt_limit_pct]
}
write_db $build_dir/3_repair.odb
