source flow/lib/session.tcl

# the fan-in cones of the changed and the added registers in the patched netlist, from each register's D pin back
# to register outputs, ports and tie cells, written for the patch on release 1.1's database. a changed register
# keeps its released name there, which ends in another yosys cell type when its reset value changed
read_verilog $::env(ECO_NETLIST)
link_design $design_name
set block [ord::get_db_block]

set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

set released_names {}
set roots {}
set added {}
set handle [open $::env(ECO_REGISTERS)]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line kind name released
  if {![dict exists $instances $name]} {
    error "register $name of $::env(ECO_REGISTERS) is not in $::env(ECO_NETLIST)"
  }
  set inst [dict get $instances $name]
  switch $kind {
    changed { dict set released_names [$inst getName] [string map {[ \\[ ] \\]} $released] }
    added { dict set added [$inst getName] 1 }
    default { error "unknown line in $::env(ECO_REGISTERS): $line" }
  }
  lappend roots $inst
}
if {[llength $roots] != 13 || [dict size $added] != 8} {
  error "[llength $roots] registers in $::env(ECO_REGISTERS), 5 changed and 8 added expected"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc released_name {name} {
  if {[dict exists $::released_names $name]} {
    return [dict get $::released_names $name]
  }
  return $name
}

# walk back from the D pins
set cone {}
set leaves {}
set queue {}
foreach inst $roots {
  lappend queue [[$inst findITerm D] getNet]
}
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set name [$net getName]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  if {[llength [$net getBTerms]]} {
    dict set leaves $name [list port [[lindex [$net getBTerms] 0] getName]]
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "net $name in the cone has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    set kind [expr {[dict exists $added [$inst getName]] ? "added" : "register"}]
    dict set leaves $name [list $kind [released_name [$inst getName]] [[$driver getMTerm] getName]]
    continue
  }
  if {[string match TIE* [$master getName]]} {
    dict set leaves $name [list tie [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  dict set cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return $pins
}

# a line a leaf net, a new flip-flop, a cone cell and a register pin
set handle [open $::env(ECO_CONE) w]
foreach {name leaf} $leaves {
  puts $handle [list leaf $name {*}$leaf]
}
foreach name [lsort [dict keys $added]] {
  set inst [$block findInst $name]
  puts $handle [list flop $name [[$inst getMaster] getName] [signal_pins $inst]]
}
foreach name [lsort [dict keys $cone]] {
  set inst [$block findInst $name]
  puts $handle [list cell $name [[$inst getMaster] getName] [signal_pins $inst]]
}
foreach inst $roots {
  puts $handle [list root [released_name [$inst getName]] D [[[$inst findITerm D] getNet] getName]]
}
close $handle
puts "[llength $roots] registers ([dict size $added] of them new), [dict size $cone] cells in their cones,\
  [dict size $leaves] leaf nets"
