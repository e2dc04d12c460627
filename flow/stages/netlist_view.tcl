source flow/lib/session.tcl

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set view_dir $build_dir/views
file mkdir $view_dir

# netlists
# fillers and taps have no Liberty view, so they go only into the netlist with supply pins, which LVS reads
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
set netlist $view_dir/$design_name.v
set supply_netlist $view_dir/${design_name}_pg.v
write_verilog -remove_cells $physical $netlist
write_verilog -include_pwr_gnd $supply_netlist

set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr physical_count
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set expected [dict create $netlist [list [expr {[llength [$block getInsts]] - $physical_count}] $signal_ports] \
  $supply_netlist [list [llength [$block getInsts]] [llength [$block getBTerms]]]]

# read back
# each netlist is linked against the LEF views in a fresh session, which also counts supply pins off their own net
set lines [list "read_lef $tech_lef"]
foreach path [concat $cell_lefs $macro_lefs] {
  lappend lines "read_lef $path"
}
lappend lines {read_verilog $::env(NETLIST)} "link_design $design_name" {
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {VDD VSS} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin)} {
      incr floating
    }
  }
}
puts "netlist [llength [$block getInsts]] [llength [$block getBTerms]] $floating"
}
set check_script $build_dir/netlist_check.tcl
set handle [open $check_script w]
puts $handle [join $lines \n]
close $handle

file mkdir $build_dir/logs
set problems {}
dict for {path counts} $expected {
  set log $build_dir/logs/[file rootname [file tail $path]]_check.log
  if {[catch {exec env NETLIST=$path openroad -no_init -exit $check_script > $log 2>@1}] || \
      ![regexp -line {^netlist (\d+) (\d+) (\d+)$} [exec cat $log] -> insts ports floating]} {
    lappend problems "$path did not link:\n[exec tail -5 $log]"
    continue
  }
  lassign $counts expected_insts expected_ports
  if {$insts != $expected_insts || $ports != $expected_ports} {
    lappend problems "$path holds $insts instances and $ports ports, the database $expected_insts and $expected_ports"
  }
  if {$path eq $supply_netlist && $floating} {
    lappend problems "$path leaves $floating supply pins off VDD and VSS"
  }
  puts "[file tail $path]: $insts instances, $ports ports"
}
if {[llength $problems]} {
  error [join $problems \n]
}

# parasitics
# the kit has one set of extraction rules with a single process corner, so every corner gets the one extraction
set rules $platform_dir/rcx_patterns.rules
set handle [open $rules]
set text [read $handle]
close $handle
if {![regexp -line {^DensityRate\s+(\d+)} $text -> models] || $models != 1} {
  error "$rules no longer holds exactly one process corner, so each corner needs its own extraction"
}
foreach corner {ss tt ff} {
  exec cp $build_dir/6_final.spef $view_dir/${design_name}_$corner.spef
}
puts "parasitics: one extraction with [file tail $rules], written as ss, tt and ff"
