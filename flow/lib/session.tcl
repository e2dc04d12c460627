# a derivative level has a setup of its own, which starts from the released one
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "gsb"}]
source flow/$level/setup.tcl
source flow/lib/report.tcl
source flow/lib/checks.tcl
set_thread_count $thread_count

# libraries
# standard cells are read before the macro, so the session keeps their ps and fF units
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
  read_lef $path
}
source $platform_dir/liberty_suppressions.tcl
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $timing_corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach path [concat $cell_libs($corner) $macro_libs] {
      read_liberty -corner $corner $path
    }
  }
} else {
  foreach path [concat $cell_libs($corners) $macro_libs] {
    read_liberty $path
  }
}

# any warning while the SDC is read stops the run, so a constraint that matches nothing is never dropped silently
proc read_constraints {{mode func} {path ""}} {
  if {$path eq ""} {
    set path $::sdc_file
  }
  set ::SIGNOFF_MODE $mode
  set ::scan_enable_free 1
  utl::teeStringBegin
  set failed [catch {source $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$path: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING (STA|ORD|ODB)-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$path gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

# wire estimates
# the platform's layer values come from other designs' correlation. the layers that this block routes on are set
# from the extraction of its own routed database (flow/gsb/setup.tcl), and the tree is estimated on M5, where it runs
proc set_estimate_rc {} {
  source $::platform_dir/setRC.tcl
  dict for {layer values} $::layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
  }
  set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
  set_wire_rc -clock -layer M5
}

proc apply_dont_use {} {
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# SLVT is kept out of buffering, so it goes only where setup repair needs the speed
proc repair_design_rules {args} {
  set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $slvt_cells
  repair_design {*}$args
  unset_dont_use $slvt_cells
  apply_dont_use
}

# steps that a derivative level adds to a stage, by the names in its stage_hooks array
proc run_hook {name} {
  if {[info exists ::stage_hooks($name)]} {
    uplevel #0 [list source $::stage_hooks($name)]
  }
}

# constraint checks
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set problems [regexp -all -inline -line {^Warning: .*$} $log]
  if {[llength $problems]} {
    error "check_setup found problems:\n[join $problems \n]"
  }
}
