# fsync final database, extracted timing and views

set input_db $::env(OUT_DIR)/7_route.odb
source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

set block [ord::get_db_block]

# Threshold swaps of the ECO stage
proc eco_swap {name master_name} {
  set inst [$::block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO swap of $name to $master_name: no such cell or master"
  }
  $inst swapMaster $master
}
source $::env(OUT_DIR)/7_2_eco_swaps.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(TECH_DIR)/rc.tcl
source $::env(TECH_DIR)/via_rc.tcl

# Views before extraction, which drops the router's patches
write_db $out_dir/8_final.odb
write_def $out_dir/8_final.def
write_verilog -remove_cells [list $tap {*}$fillers {*}$route_fill_cells] $out_dir/8_final.v

# Extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/8_final.spef
read_spef -corner slow $out_dir/8_final.spef
read_spef -corner fast $out_dir/8_final.spef
write_stage_report final

# Supplies with the kit's M8 and M9 resistance
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $report_dir/final_pdn_$net.rpt]} {
    error "check_power_grid failed on $net"
  }
}
