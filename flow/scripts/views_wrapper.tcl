# Port slacks of a raw timing model, alone in a wrapper with the block's ports

set work $::env(VIEW_WORK)
source [file join [file dirname [info script]] views_ports.tcl]

read_liberty $work/raw.lib
read_verilog $work/wrapper.v
link_design fsync_model
read_sdc $work/model.sdc
write_port_slacks $work/model_ports.txt
