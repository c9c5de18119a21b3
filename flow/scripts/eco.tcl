# fsync ECO round on the routed database: timing repair with extracted
# parasitics, the changed nets routed again, the router's leftover violations
# worked on, and fill. Edits of our own go in flow/eco/changes.tcl.

set input_db $::env(OUT_DIR)/7_route.odb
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
write_spef $out_dir/7_2_eco_start.spef
read_spef -corner slow $out_dir/7_2_eco_start.spef
read_spef -corner fast $out_dir/7_2_eco_start.spef
write_stage_report eco_start

# Cells as routed: master and place of each
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Edits
# Unchanged cells are locked so that only new and resized cells move.
remove_fillers
set before [cell_places $block]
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
# Rebuffering builds each net's tree from global routes, which the routed
# database lacks (RSZ-0074), so setup is repaired by sizing and swaps only.
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their wires and are routed again
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets [$net getName] $net
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells new, resized or moved; [dict size $changed_nets] nets routed again"
global_route -end_incremental

# Routing and fill
# The router runs when a cell changed or the route stage left violations.
set file [open $report_dir/route_violations.txt]
regexp {route_violations (\d+)} [read $file] -> route_violations
close $file
if {$changed_cells || $route_violations} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
  set violations [detailed_route_num_drvs]
} else {
  puts "eco: no cell changed and the route stage left no violation, so nothing is routed"
  set violations 0
}
filler_placement $route_fill_cells
global_connect
check_placement

write_db $out_dir/7_2_eco.odb
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/7_2_eco.spef
read_spef -corner slow $out_dir/7_2_eco.spef
read_spef -corner fast $out_dir/7_2_eco.spef
write_stage_report eco
if {$violations} {
  puts "eco: $violations violations remain, see $report_dir/eco_drc.rpt"
}
