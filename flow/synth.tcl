yosys -import
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "gsb"}]
source flow/$level/setup.tcl

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach path [concat $synthesis_libs $macro_libs] {
  lappend liberty_args -liberty $path
}

# cells and macros as black boxes
foreach path [concat $synthesis_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $path
}

# the project keeps its own simulation model of each macro, so the Liberty black box must win over any source
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design_name -G LINE_ENTRIES=$line_entries]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
hierarchy -check -top $design_name

# generic synthesis
synth -flatten -top $design_name -noabc
opt -purge

# flops take the names of their registers, so equivalence can match them one to one
splitnets
yosys rename -wire t:*DFF*

# flops
dfflibmap -liberty [lindex [lsearch -all -inline $synthesis_libs *SEQ*] 0] {*}$dont_use_args
opt
setundef -zero

# combinational mapping for delay
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -D $synthesis_clock_ps -constr $constraint_file -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  {*}$liberty_args {*}$dont_use_args

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
check -assert -mapped

tee -q -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
