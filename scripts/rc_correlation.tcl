set database $::env(RC_DB)
set output $::env(RC_OUTPUT)
source flow/lib/session.tcl
file mkdir $output
set layers {M1 M2 M3 M4 M5 M6 M7}
set long_net_um 50.0
set path_count 100

proc plain {name} {
  string map {\\ ""} $name
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# wire capacitance (fF) and resistance (kohm) of every net in a SPEF
proc spef_totals {path} {
  set handle [open $path]
  set units {PF 1e3 FF 1.0 OHM 1e-3 KOHM 1.0}
  set cap_scale 1e3
  set res_scale 1e-3
  set names {}
  set totals {}
  set section ""
  while {[gets $handle line] >= 0} {
    switch -glob -- $line {
      {\*C_UNIT *} {
        set cap_scale [expr {[lindex $line 1] * [dict get $units [lindex $line 2]]}]
      }
      {\*R_UNIT *} {
        set res_scale [expr {[lindex $line 1] * [dict get $units [lindex $line 2]]}]
      }
      {\*NAME_MAP*} {
        set section map
      }
      {\*D_NET *} {
        set id [lindex $line 1]
        set net [plain [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]]
        set cap [expr {[lindex $line 2] * $cap_scale}]
        set res 0.0
        set section net
      }
      {\*RES*} {
        set section res
      }
      {\*END*} {
        if {$section eq "res" || $section eq "net"} {
          dict set totals $net [list $cap [expr {$res * $res_scale}]]
        }
        set section ""
      }
      default {
        if {$section eq "map" && [string index $line 0] eq "*"} {
          dict set names [lindex $line 0] [lindex $line 1]
        } elseif {$section eq "res" && [llength $line] == 4} {
          set res [expr {$res + [lindex $line 3]}]
        }
      }
    }
  }
  close $handle
  return $totals
}

# per-layer lengths (um) and via counts from report_wire_length, keyed by tool and net
proc wire_lengths {path} {
  set lengths {}
  set handle [open $path]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    set tool [string trimright [lindex $fields 0] :]
    dict set lengths $tool [plain [lindex $fields 1]] [list [lindex $fields 4] {*}[lrange $fields 5 11]]
  }
  close $handle
  return $lengths
}

# least squares through the origin, each row being {y x1 x2 ...}
proc fit {rows} {
  set size [expr {[llength [lindex $rows 0]] - 1}]
  set matrix [lrepeat $size [lrepeat [expr {$size + 1}] 0.0]]
  foreach row $rows {
    set x [lrange $row 1 end]
    for {set i 0} {$i < $size} {incr i} {
      set xi [lindex $x $i]
      if {$xi == 0} continue
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + $xi * [lindex $x $j]}]
      }
      lset matrix $i $size [expr {[lindex $matrix $i $size] + $xi * [lindex $row 0]}]
    }
  }
  # columns that no net uses, or that only the probes' negligible RC fills, are left out of the solve
  set largest [tcl::mathfunc::max {*}[lmap i [lsearch -all $matrix *] {lindex $matrix $i $i}]]
  set used {}
  for {set i 0} {$i < $size} {incr i} {
    if {[lindex $matrix $i $i] > 1e-9 * $largest} {
      lappend used $i
    }
  }
  set system {}
  foreach i $used {
    lappend system [concat [lmap j $used {lindex $matrix $i $j}] [lindex $matrix $i $size]]
  }
  set count [llength $used]
  for {set k 0} {$k < $count} {incr k} {
    set pivot $k
    for {set i $k} {$i < $count} {incr i} {
      if {abs([lindex $system $i $k]) > abs([lindex $system $pivot $k])} {
        set pivot $i
      }
    }
    set swap [lindex $system $k]
    lset system $k [lindex $system $pivot]
    lset system $pivot $swap
    for {set i [expr {$k + 1}]} {$i < $count} {incr i} {
      set factor [expr {[lindex $system $i $k] / [lindex $system $k $k]}]
      for {set j $k} {$j <= $count} {incr j} {
        lset system $i $j [expr {[lindex $system $i $j] - $factor * [lindex $system $k $j]}]
      }
    }
  }
  set solution [lrepeat $count 0.0]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set sum [lindex $system $i $count]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set sum [expr {$sum - [lindex $system $i $j] * [lindex $solution $j]}]
    }
    lset solution $i [expr {$sum / [lindex $system $i $i]}]
  }
  set result [lrepeat $size 0.0]
  foreach i $used value $solution {
    lset result $i $value
  }
  return $result
}

proc layer_values {path} {
  set values {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
      dict set values $layer [list [expr {double($res)}] [expr {double($cap)}]]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via res]} {
      dict set values $via [list [expr {double($res)}] 0.0]
    }
  }
  close $handle
  return $values
}

# slack and its parts (ps) of the worst path to an endpoint
# the launch latency is read at the register clock pin that the expanded path passes just before its startpoint
proc path_parts {path_end} {
  set path [$path_end path]
  set start [$path start_path]
  set pins [$path pins]
  set index [lsearch -exact $pins [$start pin]]
  set launch 0.0
  if {$index >= 0 && $index + 1 < [llength $pins]} {
    set clock_pin [lindex $pins [expr {$index + 1}]]
    set launch [ps [[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max] arrival]]
  }
  set data [expr {[ps [$path_end data_arrival_time]] - $launch}]
  list [plain [get_full_name [$path_end pin]]] [plain [get_full_name [$start pin]]] \
    [ps [$path_end slack]] $launch $data [ps [$path_end target_clk_delay]]
}

proc clock_latencies {} {
  set latencies {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$arrival ne "NULL"} {
      dict set latencies [plain [get_full_name $pin]] [ps [$arrival arrival]]
    }
  }
  return $latencies
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}]
  set square 0.0
  foreach value $values {
    set square [expr {$square + ($value - $mean) ** 2}]
  }
  list $mean [expr {sqrt($square / max(1, $count - 1))}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc write_table {path rows} {
  set handle [open $path w]
  foreach row $rows {
    puts $handle $row
  }
  close $handle
}

proc read_table {path} {
  set handle [open $path]
  set rows [lmap line [split [string trim [read $handle]] \n] {string trim $line}]
  close $handle
  return $rows
}

# parasitics
read_db $database
set ::clock_tree_built 1
read_constraints func
# clk and cfg_clk share no period, and every path search would repeat the warning
suppress_message STA 1010
set platform_rc [layer_values $platform_dir/setRC.tcl]
set extracted [info exists ::env(RC_SPEF)]
if {$extracted} {
  set spef $::env(RC_SPEF)
  read_spef $spef
  report_parasitic_annotation
} else {
  set layer_rc [expr {[info exists ::env(RC_LAYERS)] ? $::env(RC_LAYERS) : "$platform_dir/setRC.tcl"}]
  set reference $::env(RC_REFERENCE)
  source $layer_rc
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set spef $output/estimate.spef
  estimate_parasitics -global_routing -spef_file $spef
}
puts "parasitics [expr {$extracted ? "extracted from $spef" : "estimated from the global route with $layer_rc"}]"
report_wns -digits 1
report_tns -digits 1

# wires of every net
set totals [spef_totals $spef]
# grt::have_routes turns the guides stored in the database into the global routes that report_wire_length reads
grt::have_routes
utl::redirectFileBegin $output/wire_length.log
report_wire_length -net * -global_route {*}[expr {$extracted ? "-detailed_route" : ""}] -verbose \
  -file $output/wire_length.csv
utl::redirectFileEnd
set lengths [wire_lengths $output/wire_length.csv]
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [plain [$net getName]] 1
}

if {$extracted} {
  set rows {}
  set fits {signal_cap {} signal_res {} clock_cap {} clock_res {}}
  dict for {net guide} [dict get $lengths grt] {
    if {![dict exists $lengths drt $net] || ![dict exists $totals $net]} continue
    set routed [dict get $lengths drt $net]
    lassign [dict get $totals $net] cap res
    set length [tcl::mathop::+ {*}[lrange $routed 1 end]]
    set class [expr {[dict exists $clock_nets $net] ? "clock" : ($length > $long_net_um ? "long" : "short")}]
    lappend rows [list $net $class $cap $res {*}$guide {*}$routed]
    set group [expr {$class eq "clock" ? "clock" : "signal"}]
    dict lappend fits ${group}_cap [list $cap {*}[lrange $routed 1 end]]
    dict lappend fits ${group}_res [list $res {*}[lrange $routed 1 end] [lindex $routed 0]]
  }
  write_table $output/nets.txt $rows
  puts "\n[llength $rows] nets matched of [dict size [dict get $lengths grt]] routed, [dict size $totals] in the SPEF"

  # unit RC per layer on the routed wire
  dict for {key values} $fits {
    dict set fits $key [fit $values]
  }
  set guide_sum [lrepeat 8 0.0]
  set routed_sum [lrepeat 8 0.0]
  foreach row $rows {
    for {set i 0} {$i < 8} {incr i} {
      lset guide_sum $i [expr {[lindex $guide_sum $i] + [lindex $row [expr {4 + $i}]]}]
      lset routed_sum $i [expr {[lindex $routed_sum $i] + [lindex $row [expr {12 + $i}]]}]
    }
  }
  puts "\nper layer, all nets (length um; cap fF/um and res kohm/um fitted on the routed wire of signal and clock nets)"
  puts [format "%-5s %10s %10s %6s | %7s %7s %7s | %8s %8s %8s" layer guide routed ratio \
    c_kit c_signal c_clock r_kit r_signal r_clock]
  foreach layer $layers i {1 2 3 4 5 6 7} {
    lassign [dict get $platform_rc $layer] kit_res kit_cap
    set guide [lindex $guide_sum $i]
    set routed [lindex $routed_sum $i]
    puts [format "%-5s %10.0f %10.0f %6.3f | %7.4f %7.4f %7.4f | %8.5f %8.5f %8.5f" $layer $guide $routed \
      [expr {$guide > 0 ? $routed / $guide : 0.0}] $kit_cap \
      {*}[lmap key {signal_cap clock_cap} {lindex [dict get $fits $key] [expr {$i - 1}]}] $kit_res \
      {*}[lmap key {signal_res clock_res} {lindex [dict get $fits $key] [expr {$i - 1}]}]]
  }
  puts [format "%-5s %10.0f %10.0f %6.3f | %23s %8.5f %8.5f %8.5f  (kohm a via)" vias [lindex $guide_sum 0] \
    [lindex $routed_sum 0] [expr {[lindex $routed_sum 0] / [lindex $guide_sum 0]}] "" \
    [lindex [dict get $platform_rc V1] 0] [lindex [dict get $fits signal_res] end] \
    [lindex [dict get $fits clock_res] end]]

  # endpoints and clock pins for the estimates to match
  set ends [lsort -real -index 2 [lmap path_end [find_timing_paths -path_delay max -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] {path_parts $path_end}]]
  write_table $output/endpoints.txt [lrange $ends 0 [expr {$path_count - 1}]]
  set latencies [clock_latencies]
  write_table $output/latencies.txt [lmap {pin latency} $latencies {list $pin $latency}]
  lassign [statistics [dict values $latencies]] mean sigma low high
  puts [format "\nclk at %d register pins: mean %.1f ps, min %.1f, max %.1f" [dict size $latencies] $mean $low $high]
  exit
}

# estimate against extraction by net class
set rows [read_table $reference/nets.txt]
set session_rc [layer_values $layer_rc]
set sums {}
foreach row $rows {
  set net [lindex $row 0]
  set class [lindex $row 1]
  if {![dict exists $totals $net] || ![dict exists $lengths grt $net]} {
    dict incr sums $class,unmatched
    continue
  }
  lassign [dict get $totals $net] cap res
  set guide [dict get $lengths grt $net]
  set routed [lrange $row 12 19]
  set values [list [tcl::mathop::+ {*}[lrange $guide 1 end]] [tcl::mathop::+ {*}[lrange $routed 1 end]] \
    $cap [lindex $row 2] $res [lindex $row 3]]
  # the same layer RC applied to the guide and to the routed wire separates length and layer from unit RC
  foreach wire [list $guide $routed] {
    set wire_cap 0.0
    set wire_res 0.0
    foreach layer $layers length [lrange $wire 1 end] {
      if {[dict exists $session_rc $layer]} {
        lassign [dict get $session_rc $layer] unit_res unit_cap
        set wire_cap [expr {$wire_cap + $unit_cap * $length}]
        set wire_res [expr {$wire_res + $unit_res * $length}]
      }
    }
    lappend values $wire_cap $wire_res
  }
  dict incr sums $class,count
  foreach key {guide routed cap_estimate cap_extracted res_estimate res_extracted cap_guide res_guide cap_routed
    res_routed} value $values {
    dict set sums $class,$key [expr {([dict exists $sums $class,$key] ? [dict get $sums $class,$key] : 0.0) + $value}]
  }
}
puts "\nnets by class (length um, cap fF, res kohm; guide and routed columns use this session's layer RC on that wire)"
puts [format "%-6s %6s %9s %9s | %9s %9s %9s %9s %6s | %8s %8s %8s %8s %6s" class nets guide routed \
  c_est c_guide c_routed c_ext ext/est r_est r_guide r_routed r_ext ext/est]
foreach class {clock long short} {
  set keys {count guide routed cap_estimate cap_guide cap_routed cap_extracted res_estimate res_guide res_routed
    res_extracted}
  lassign [lmap key $keys {dict get $sums $class,$key}] {*}$keys
  puts [format "%-6s %6d %9.0f %9.0f | %9.0f %9.0f %9.0f %9.0f %6.3f | %8.1f %8.1f %8.1f %8.1f %6.3f" $class $count \
    $guide $routed $cap_estimate $cap_guide $cap_routed $cap_extracted [expr {$cap_extracted / $cap_estimate}] \
    $res_estimate $res_guide $res_routed $res_extracted [expr {$res_extracted / $res_estimate}]]
  if {[dict exists $sums $class,unmatched]} {
    puts "  [dict get $sums $class,unmatched] $class nets not in this session"
  }
}

# clock latency at the register pins
set reference_latencies [dict create {*}[join [read_table $reference/latencies.txt]]]
set latencies [clock_latencies]
set shifts {}
dict for {pin latency} $reference_latencies {
  if {[dict exists $latencies $pin]} {
    lappend shifts [expr {$latency - [dict get $latencies $pin]}]
  }
}
lassign [statistics [dict values $latencies]] mean sigma low high
puts [format "\nclk at %d register pins: mean %.1f ps, min %.1f, max %.1f" [dict size $latencies] $mean $low $high]
lassign [statistics $shifts] mean sigma low high
puts [format "extracted less estimated latency over %d pins: mean %+.1f ps, sigma %.1f, from %+.1f to %+.1f" \
  [llength $shifts] $mean $sigma $low $high]

# worst paths by extraction, matched by endpoint
puts "\nworst $path_count setup endpoints by extraction (ps; error is estimate less extraction, and the parts are"
puts "extraction less estimate: data delay after launch, launch and capture latency, and setup and CRPR)"
puts [format "%4s %8s %8s %7s %7s %7s %7s %7s  %s" rank extract estimate error data launch capture other endpoint]
set errors {}
set data_parts {}
set clock_parts {}
set estimates {}
set rank 0
foreach row [read_table $reference/endpoints.txt] {
  lassign $row endpoint startpoint slack launch data capture
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
  }
  set path_end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
  if {$path_end eq ""} {
    error "no setup path to $endpoint in this session"
  }
  lassign [path_parts $path_end] - other_start other_slack other_launch other_data other_capture
  set error [expr {$other_slack - $slack}]
  set data_part [expr {$data - $other_data}]
  set clock_part [expr {($capture - $other_capture) - ($launch - $other_launch)}]
  lappend errors $error
  lappend data_parts $data_part
  lappend clock_parts $clock_part
  lappend estimates $other_slack
  puts [format "%4d %8.1f %8.1f %+7.1f %+7.1f %+7.1f %+7.1f %+7.1f  %s%s" [incr rank] $slack $other_slack $error \
    $data_part [expr {$launch - $other_launch}] [expr {$capture - $other_capture}] \
    [expr {-$error - $clock_part + $data_part}] $endpoint [expr {$other_start eq $startpoint ? "" : " (other start)"}]]
}
lassign [statistics $errors] mean sigma low high
set worst_extracted [lindex [read_table $reference/endpoints.txt] 0 2]
puts [format "\nerror over %d endpoints: mean %+.1f ps, sigma %.1f, from %+.1f to %+.1f, mean of magnitude %.1f" \
  [llength $errors] $mean $sigma $low $high [expr {[tcl::mathop::+ {*}[lmap value $errors {expr {abs($value)}}]] /
  [llength $errors]}]]
puts [format "mean of parts: data %+.1f ps, clock %+.1f ps" [lindex [statistics $data_parts] 0] \
  [lindex [statistics $clock_parts] 0]]
puts [format "worst slack of these endpoints: estimate %.1f ps, extraction %.1f ps" \
  [tcl::mathfunc::min {*}$estimates] $worst_extracted]
# the margin covers the mean optimism of this estimate and two sigma of its spread
puts [format "setup margin for repair at global route: %.0f ps" [expr {ceil(max(0.0, $mean + 2 * $sigma))}]]

# estimator lengths per layer
# each probe gives one layer 1 kohm/um and 1 fF/um and every other layer and via a negligible RC, so the estimate of
# a net reads back its length on that layer, and the last probe keeps only the vias at the platform's values
set probe_rc 1e-10
set vias [dict keys [dict filter $platform_rc key V*]]
set probes {}
foreach probe [concat $layers vias] {
  foreach layer $layers {
    set value [expr {$layer eq $probe ? 1.0 : $probe_rc}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach via $vias {
    set value [expr {$probe eq "vias" ? [lindex [dict get $platform_rc $via] 0] : $probe_rc}]
    set_layer_rc -via $via -resistance $value
  }
  estimate_parasitics -global_routing -spef_file $output/probe.spef
  dict for {net values} [spef_totals $output/probe.spef] {
    dict lappend probes $net [lindex $values [expr {$probe eq "vias" ? 1 : 0}]]
  }
}
file delete $output/probe.spef

# fit over signal nets on the estimator's lengths
set cap_rows {}
set res_rows {}
set recomposed 0.0
set estimated 0.0
foreach row $rows {
  set net [lindex $row 0]
  if {[lindex $row 1] eq "clock" || ![dict exists $probes $net]} continue
  set probe [dict get $probes $net]
  lappend cap_rows [list [lindex $row 2] {*}[lrange $probe 0 end-1]]
  lappend res_rows [list [lindex $row 3] {*}$probe]
  foreach layer $layers length [lrange $probe 0 end-1] {
    if {[dict exists $session_rc $layer]} {
      set recomposed [expr {$recomposed + [lindex [dict get $session_rc $layer] 1] * $length}]
    }
  }
  set estimated [expr {$estimated + [lindex [dict get $totals $net] 0]}]
}
puts [format "\nsignal wire cap recomposed from the probes %.0f fF, estimated %.0f fF" $recomposed $estimated]
set fitted_cap [fit $cap_rows]
set fitted_res [fit $res_rows]
set via_scale [lindex $fitted_res end]
puts "\nfit of the extraction on the estimator's lengths, signal nets (cap fF/um, res kohm/um)"
puts [format "%-5s %10s | %8s %8s %8s | %8s %8s %8s" layer length c_kit c_session c_fit r_kit r_session r_fit]
set proposal {}
set signal_length 0.0
set signal_cap 0.0
set signal_res 0.0
foreach layer $layers i {0 1 2 3 4 5 6} {
  set length [tcl::mathop::+ {*}[lmap row $cap_rows {lindex $row [expr {$i + 1}]}]]
  lassign [dict get $platform_rc $layer] kit_res kit_cap
  lassign [dict get $session_rc $layer] session_res session_cap
  set cap [lindex $fitted_cap $i]
  set res [lindex $fitted_res $i]
  puts [format "%-5s %10.0f | %8.4f %8.4f %8.4f | %8.5f %8.5f %8.5f" $layer $length $kit_cap $session_cap $cap \
    $kit_res $session_res $res]
  # a layer that the estimator never uses keeps the session's values
  if {$length < 1.0 || $cap <= 0 || $res <= 0} {
    set cap $session_cap
    set res $session_res
  }
  lappend proposal [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer $res $cap]
  if {$i >= [lsearch $layers [lindex $signal_layers 0]] && $i <= [lsearch $layers [lindex $signal_layers 1]]} {
    set signal_length [expr {$signal_length + $length}]
    set signal_cap [expr {$signal_cap + $cap * $length}]
    set signal_res [expr {$signal_res + $res * $length}]
  }
}
puts [format "vias: %.3f times the platform's via resistance" $via_scale]
lappend proposal [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E" [expr {$signal_res / $signal_length}] \
  [expr {$signal_cap / $signal_length}]]
foreach via $vias {
  lappend proposal [format "set_layer_rc -via %s -resistance %.5E" $via \
    [expr {$via_scale * [lindex [dict get $platform_rc $via] 0]}]]
}
write_table $output/layer_rc.tcl $proposal
puts "\n[join $proposal \n]"
