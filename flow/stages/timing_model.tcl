source flow/lib/session.tcl

if {[llength $corners] != 1} {
  error "a timing model is written with one corner loaded, and CORNERS holds [llength $corners]"
}
set corner $corners

read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# write_timing_model counts an input's driving cell into every arc from it, the clock's too, and OpenSTA can't
# remove one once it is set, so the SDC is read with set_driving_cell held back. The port delays are held back as
# well, because the model ignores them and an input delay with a reference pin can't be replaced for the check.
set held {}
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} "dict lappend ::held $command \$args"
}
read_constraints func
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}

# the top holds scan_en low in functional mode, as the sign-off does, so the scan outputs are constant and the model
# has no scan arcs
set_case_analysis 0 [get_ports scan_en]

# the output load would stay in each pin's capacitance, and the top adds its own
set_load 0 [all_outputs]
read_spef $build_dir/6_final.spef

set model $build_dir/views/${design_name}_$corner.lib
file mkdir [file dirname $model]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $model

# ports by clock
# the ring and the head of scan chain 7 are on cfg_clk, every other data port on clk
set inputs {}
set outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk cfg_clk}} continue
  set clock [expr {[string match cfg_* $name] || $name eq "scan_in\[7\]" ? "cfg_clk" : "clk"}]
  if {[$bterm getIoType] eq "INPUT"} {
    dict lappend inputs $clock $name
  } else {
    dict lappend outputs $clock $name
  }
}

# the same measurement runs on the flat block and on the model, with zero port delays and no uncertainty
set measure_procs {
# a path end lasts only until the next search, so each figure is read at once
proc measure_ports {inputs outputs} {
  set_clock_uncertainty 0 [all_clocks]
  dict for {clock names} $inputs {
    set_input_delay 0 -clock $clock [get_ports $names]
  }
  dict for {clock names} $outputs {
    set_output_delay 0 -clock $clock [get_ports $names]
  }
  set found {}
  dict for {clock names} $inputs {
    set period [get_property [get_clocks $clock] period]
    foreach name $names {
      set figures {}
      foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -from [get_ports $name]] 0]
        if {$path ne ""} {
          lappend figures [sta::time_sta_ui [$path slack]] [get_property [[$path pin] instance] ref_name]
        }
      }
      if {[llength $figures] == 4} {
        lassign $figures late late_cell early early_cell
        dict set found $name [list input $clock [expr {$period - $late}] [expr {-$early}] $late_cell $early_cell]
      }
    }
  }
  dict for {clock names} $outputs {
    foreach name $names {
      set figures {}
      foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -to [get_ports $name]] 0]
        if {$path ne ""} {
          lappend figures [sta::time_sta_ui [$path data_arrival_time]] \
            [get_property [[[[$path path] start_path] pin] instance] ref_name]
        }
      }
      if {[llength $figures] == 4} {
        lassign $figures late late_cell early early_cell
        dict set found $name [list output $clock $late $early $late_cell $early_cell]
      }
    }
  }
  return $found
}
}
eval $measure_procs

# flat timing
# write_timing_model drops the derates, so flat timing is read without them. It also times the resets against their
# clocks and leaves out their bound of one period from the pin, so flat timing leaves it out too.
unset_timing_derate
unset_path_exceptions -from [get_ports {rst_n cfg_rst_n}]
set flat [measure_ports $inputs $outputs]

# figures from the macro
# the fakeregfile macros have a typical view alone, so a figure whose worst path starts or ends at one is an estimate
set estimates {}
dict for {name entry} $flat {
  if {[string match fakeregfile* [lindex $entry 4]] || [string match fakeregfile* [lindex $entry 5]]} {
    dict set estimates $name 1
  }
}

# leakage
# the power groups are totals, sequential, combinational, clock, macro and pad, each internal, switching, leakage
# and total in W
set power [sta::design_power [sta::cmd_scene]]
set leakage_pw [expr {[lindex $power 2] * 1e12}]
set macro_leakage_pw [expr {[lindex $power 18] * 1e12}]

# area, leakage and estimate notes
# write_timing_model gives the area of the cells, and a top places the block by its outline
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set outline_um2 [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set handle [open $model]
set text [read $handle]
close $handle
if {![regsub {\n    area : [0-9.]+ *;?\n} $text [format "\n    area : %.3f;\n    cell_leakage_power : %.1f;\n" \
    $outline_um2 $leakage_pw] text]} {
  error "$model has no cell area to replace"
}
set note [format "Leakage %.3f mW holds %.3f mW of the fakeregfile macros from their typical view, an estimate." \
  [expr {$leakage_pw * 1e-9}] [expr {$macro_leakage_pw * 1e-9}]]
if {[dict size $estimates]} {
  append note " The [dict size $estimates] pins marked as estimates time against a macro, which has a typical view alone."
} else {
  append note " No arc starts or ends at a macro."
}
regsub {comment +: "";} $text "comment : \"$note\";" text
set marks {}
dict for {name value} $estimates {
  lappend marks "pin(\"$name\") \{\n" \
    "pin(\"$name\") \{\n      /* estimate: the worst path of this pin starts or ends at a fakeregfile macro */\n"
}
set text [string map $marks $text]
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# model check netlist
# the block's ports are gathered into buses so that the instance connects by name
set check_dir $build_dir/model_check/$corner
file mkdir $check_dir
set directions {}
set indices {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set index ""
  regexp {^(.+)\[(\d+)\]$} $name -> name index
  dict set directions $name [string tolower [$bterm getIoType]]
  dict lappend indices $name $index
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  set bits [dict get $indices $name]
  if {[lindex $bits 0] ne ""} {
    set bits [lsort -integer $bits]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set handle [open $check_dir/top.v w]
puts $handle "module model_top ([join [dict keys $directions] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design_name u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

# model check session
# a fresh sta reads the model back and times it as a top would, with propagated clocks and no external load
set lines [list "read_liberty $model" "read_verilog $check_dir/top.v" "link_design model_top"]
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  lappend lines "create_clock -name [get_name $clock] -period [get_property $clock period] \[get_ports $source\]"
}
lappend lines "set_propagated_clock \[all_clocks\]" $measure_procs
lappend lines [list set inputs $inputs] [list set outputs $outputs]
lappend lines {dict for {name entry} [measure_ports $inputs $outputs] { puts "port $name [join $entry { }]" }}
lappend lines {puts "model check done"}
set handle [open $check_dir/check.tcl w]
puts $handle [join $lines \n]
close $handle

set check_log $check_dir/check.log
if {[catch {exec sta -no_init -exit $check_dir/check.tcl > $check_log 2>@1}] || \
    ![regexp -line {^model check done$} [exec cat $check_log]]} {
  error "the model $model failed its check in a fresh session:\n[exec tail -20 $check_log]"
}
set modelled {}
foreach {line name kind clock late early} [regexp -all -inline -line {^port (\S+) (\S+) (\S+) (\S+) (\S+) } \
    [exec cat $check_log]] {
  dict set modelled $name [list $kind $clock $late $early]
}

# model against flat timing
# a Liberty arc carries one delay, so a clock-to-output arc holds the late path and its early figure is only reported
proc agrees {model flat} {
  return [expr {abs($model - $flat) <= max(1.0, 0.01 * abs($flat))}]
}
set report $build_dir/reports/7_timing_model_$corner.rpt
set port_report $build_dir/reports/7_timing_model_$corner.ports
file mkdir [file dirname $report]
set handle [open $port_report w]
puts $handle [format "%-24s %-6s %-8s %9s %9s %9s %9s %s" port kind clock model flat model_min flat_min note]
set mismatches {}
set worst {}
dict for {name entry} $flat {
  lassign $entry kind clock late early
  set note [expr {[dict exists $estimates $name] ? "estimate" : ""}]
  if {![dict exists $modelled $name]} {
    lappend mismatches "$name: flat timing has a $kind check against $clock, the model none"
    continue
  }
  lassign [dict get $modelled $name] model_kind model_clock model_late model_early
  puts $handle [format "%-24s %-6s %-8s %9.1f %9.1f %9.1f %9.1f %s" $name $kind $clock $model_late $late $model_early \
    $early $note]
  if {$model_kind ne $kind || $model_clock ne $clock} {
    lappend mismatches "$name: the model has a $model_kind check against $model_clock"
    continue
  }
  if {![agrees $model_late $late]} {
    lappend mismatches [format "%s: %s %s model %.1f ps, flat %.1f ps" $name $kind \
      [expr {$kind eq "input" ? "setup" : "late"}] $model_late $late]
  }
  if {$kind eq "input" && ![agrees $model_early $early]} {
    lappend mismatches [format "%s: hold model %.1f ps, flat %.1f ps" $name $model_early $early]
  }

  # worst port of each interface
  regsub {\[\d+\]$} $name {} bus
  regsub {_(valid|addr|data|be|region|tag|mask|replay|ctrl|ack|write|node|register|commit|rollback).*$} $bus {} group
  foreach {index figure} [list 2 $late 3 $early] {
    set key "$group $kind $index"
    if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 1]} {
      dict set worst $key [list $name $figure]
    }
  }
  set key "$group $kind gap"
  set gap [expr {$kind eq "output" ? $model_early - $early : max(abs($model_late - $late), abs($model_early - $early))}]
  if {![dict exists $worst $key] || $gap > [dict get $worst $key]} {
    dict set worst $key $gap
  }
}
dict for {name entry} $modelled {
  if {![dict exists $flat $name]} {
    lappend mismatches "$name: the model has a [lindex $entry 0] check against [lindex $entry 1], flat timing none"
  }
}
close $handle

set handle [open $report w]
puts $handle "$corner: [dict size $flat] ports compared, [dict size $estimates] estimates, [llength $mismatches] off by\
  more than 1 ps and 1%"
puts $handle ""
puts $handle [format "%-12s %-6s %-24s %9s %-24s %9s %9s" interface kind late_port late_ps early_port early_ps gap_ps]
foreach key [lsort [dict keys $worst]] {
  lassign $key group kind index
  if {$index ne "2"} continue
  lassign [dict get $worst "$group $kind 2"] late_port late
  lassign [dict get $worst "$group $kind 3"] early_port early
  puts $handle [format "%-12s %-6s %-24s %9.1f %-24s %9.1f %9.1f" $group $kind $late_port $late $early_port $early \
    [dict get $worst "$group $kind gap"]]
}
puts $handle ""
puts $handle [format "area %.1f um2, leakage %.3f mW, of which macros %.3f mW (estimate)" $outline_um2 \
  [expr {$leakage_pw * 1e-9}] [expr {$macro_leakage_pw * 1e-9}]]
puts $handle "estimates: [lsort [dict keys $estimates]]"

# clock latency
# the model carries each clock's insertion delay as its clock tree path, and every arc counts from the clock pin
puts $handle ""
set model_text [exec cat $model]
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set tree {}
  foreach side {min max} {
    set pattern [format {pin\("%s"\) \{.*?%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
      $source $side]
    if {![regexp $pattern $model_text -> value]} {
      error "the model gives $source no $side clock tree path"
    }
    lappend tree [format %.1f $value]
  }
  puts $handle [format "%s mean register latency %.1f ps, model clock tree path %s ps (min max)" [get_name $clock] \
    [mean_clock_arrival $clock] [join $tree { }]]
}

# the driving cell left out
set first_port [lindex [dict get $outputs clk] 0]
set first_late [lindex [dict get $flat $first_port] 2]
foreach drive [dict get $held set_driving_cell] {
  set_driving_cell {*}$drive
}
set driven [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to [get_ports $first_port]] 0] data_arrival_time]]
puts $handle ""
puts $handle [format "the input driving cell would add %.1f ps to clk to %s" [expr {$driven - $first_late}] $first_port]
close $handle
puts [exec cat $report]

if {[llength $mismatches]} {
  error "the model $model differs from flat timing at [llength $mismatches] ports:\n[join [lrange $mismatches 0 19] \n]"
}
