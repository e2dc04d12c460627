source flow/lib/session.tcl

# the fan-in cones of the changed registers in the patched netlist, from each register's D pin back to register
# outputs, ports and tie cells, written as a list that the patch on the released database reads
read_verilog $::env(ECO_NETLIST)
link_design $design_name
set block [ord::get_db_block]
set register_pattern {^u_cfg_crossing\.count_(port|older|collision)\\\[[0-9]+\\\]\$}

set roots {}
foreach inst [$block getInsts] {
  if {[regexp $register_pattern [$inst getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] != 96} {
  error "[llength $roots] counter registers in $::env(ECO_NETLIST), 96 expected"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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
    dict set leaves $name [list register [$inst getName] [[$driver getMTerm] getName]]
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

# one line a cell and a line a register pin: a pin's net is a leaf of the cone or a net of the cone
set handle [open $::env(ECO_CONE) w]
foreach {name leaf} $leaves {
  puts $handle [list leaf $name {*}$leaf]
}
foreach name [lsort [dict keys $cone]] {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
  }
  puts $handle [list cell $name [[$inst getMaster] getName] $pins]
}
foreach inst $roots {
  puts $handle [list root [$inst getName] D [[[$inst findITerm D] getNet] getName]]
}
close $handle
puts "[llength $roots] registers, [dict size $cone] cells in their cones, [dict size $leaves] leaf nets"
