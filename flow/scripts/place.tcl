# fsync placement repair and legalization

set input_db $::env(OUT_DIR)/5_1_global.odb
source $::env(FLOW_DIR)/scripts/open.tcl

set block [ord::get_db_block]
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/gate_latency.tcl
set_gate_latency $block
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -clock -layer $cts_wire_layer

# Electrical repair
# Every port that switches gets its own buffer. Repair leaves nets under case
# analysis alone, and scan_en reaches every scan flop and clock gate, so its
# case analysis is lifted while the port buffers and their trees are built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
set_case_analysis 0 [get_ports scan_en]
foreach {cell port} [list $tie_low L $tie_high H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}
detailed_placement
write_db $out_dir/5_2_resized.odb

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/report.tcl
write_stage_report place

write_db $out_dir/5_place.odb
