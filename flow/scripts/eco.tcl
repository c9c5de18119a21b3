# fsync ECO round on the routed database: timing repair with extracted
# parasitics, incremental routing and fill

set input_db $::env(OUT_DIR)/8_final.odb
source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(TECH_DIR)/rc.tcl
source $::env(TECH_DIR)/route_layers.tcl

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/9_eco_start.spef
read_spef -corner slow $out_dir/9_eco_start.spef
read_spef -corner fast $out_dir/9_eco_start.spef
write_stage_report eco_start

# Edits
# Unchanged cells are locked so that only new and resized cells move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
if {[file exists $::env(FLOW_DIR)/eco/changes.tcl]} {
  source $::env(FLOW_DIR)/eco/changes.tcl
}
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Routing and fill
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iterations
filler_placement $fillers
global_connect
check_placement

write_db $out_dir/9_eco.odb
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/9_eco.spef
read_spef -corner slow $out_dir/9_eco.spef
read_spef -corner fast $out_dir/9_eco.spef
write_stage_report eco
