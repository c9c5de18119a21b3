# fsync synthesis
yosys -import

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings/synth.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Cell views
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $synth_top --ignore-assertions --compat=vcs \
  --blackboxed-module $macro_name]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I$dir
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $synth_top

# Arrays to flops, one register word per array element, before the generic
# synthesis merges an array into wide memory words: the flop names then follow
# the RTL's elements, which the RTL-to-netlist comparison pairs by name.
yosys proc
memory_collect
memory_map

# Coarse synthesis, flat
# Booth multipliers and Kogge-Stone carry chains keep the arithmetic inside
# the 1 ns clock, where the default ripple structures do not.
synth -flatten -booth -top $synth_top -run :fine
synth -top $synth_top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:
chformal -remove
delete t:\$print
opt -purge

# Register names
# Flops are named after the nets they drive, so the netlist keeps the RTL's
# register names for equivalence and for the scan stage.
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_*DLATCH*

# Flops
set seq_lib [lsearch -inline -glob $slow_libs *SEQ_[lindex $vt_order 0]_SS*]
set dont_use_args {}
foreach cell [concat $dont_use $synth_dont_use] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $port_buffer"
puts $file "set_load $synth_abc_load_ff"
close $file
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -script $synth_abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $synth_clock_ps
splitnets
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell {*}$tie_high H -locell {*}$tie_low L
insbuf -buf $port_buffer A Y

# Reports and netlist
tee -o $report_dir/synth_check.txt check
set stat_args {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
