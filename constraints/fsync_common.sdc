# fsync constraints shared by both modes, in ps and fF

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
set_clock_uncertainty -setup 75 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# scan_en selects the mode and is a static pin in each of them.
set_case_analysis $scan_enable [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The buffer macro has a typical view only, so it gets twice the margin at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ctrl_reference [at_mean_arrival ctrl_clk]

# Symbols in, west edge
set_input_delay {*}$core_reference -max $symbol_in_max [get_ports in_*]
set_input_delay {*}$core_reference -min 0 [get_ports in_*]

# Symbols out, east edge
set_output_delay {*}$core_reference -max $symbol_out_max [get_ports out_*]
set_output_delay {*}$core_reference -min 0 [get_ports out_*]

# Command and reply streams, south edge
set control_inputs [get_ports {cmd_valid cmd_data[*] cmd_last rsp_ready}]
set control_outputs [get_ports {cmd_ready rsp_valid rsp_data[*] rsp_last}]
set_input_delay {*}$ctrl_reference -max $control_max $control_inputs
set_input_delay {*}$ctrl_reference -min 0 $control_inputs
set_output_delay {*}$ctrl_reference -max $control_max $control_outputs
set_output_delay {*}$ctrl_reference -min 0 $control_outputs

# Scan ports, south edge
# Chain 15 holds the ctrl_clk flops and chains 0 to 14 the clk flops.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_reference -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$ctrl_reference -max [expr {0.4 * $ctrl_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ctrl_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ctrl_reference -max [expr {0.4 * $ctrl_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ctrl_reference -min 0 [get_ports {scan_out[15]}]

# Resets
# rst_n is asynchronous and reaches only the clear pins of the core reset
# synchronizer, which retimes its release, so its wire only has to settle
# within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer accepts any phase of the rst_n edge, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# ctrl_rst_n is asynchronous and reaches only the clear pins of the control
# reset synchronizer, so its wire only has to settle within one ctrl_clk period.
set_max_delay $ctrl_period -ignore_clock_latency -from [get_ports ctrl_rst_n]
# The synchronizer accepts any phase of the ctrl_rst_n edge, so it has no hold check.
set_false_path -hold -from [get_ports ctrl_rst_n]

# Clock-domain crossing
# Register accesses cross through a request and acknowledge handshake with
# two-stage synchronizers, and the data is held from before the request until
# after the acknowledge. The core samples it at least one clk period after the
# request leaves the second stage, so one clk period bounds these paths.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
# The same handshake in the other direction: replies and the acknowledge are
# sampled at least one ctrl_clk period after they settle.
set_max_delay $ctrl_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
