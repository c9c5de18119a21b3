# fsync ECO with new cells: slew repair on extracted parasitics, then only
# the changed nets are routed again
#
# The threshold swaps of the ECO stage cannot fix a slew that the wire sets,
# so this round lets repair_design split such nets with buffers. The routed
# database keeps its global-route guides, so the incremental global route
# reroutes only the nets whose cells were added, resized or moved, and the
# detailed router then works on those nets among the wires that stay.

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
source $::env(TECH_DIR)/route_layers.tcl

# The ECO stage's extraction, from before its swaps, since extraction in
# this session would drop the router's patches from the database
read_spef -corner slow $::env(OUT_DIR)/7_2_eco_start.spef
read_spef -corner fast $::env(OUT_DIR)/7_2_eco_start.spef
puts "eco_route: [sta::max_slew_violation_count] pins over their slew limit before the round"

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_route_slew_margin -cap_margin $eco_route_slew_margin
# Only new and resized cells move in legalisation: every other cell is
# locked around it. With all cells free, the legaliser shifted untouched
# neighbours, whose stored pin access then no longer matched (DRT-1231 on an
# untouched scan enable pin in the first try).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} continue
  if {[lindex [dict get $routed $name] 2] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco_route: [llength $locked] cells locked in legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their wires
set changed [dict create]
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] x y master
    lassign [$inst getLocation] new_x new_y
    if {$x == $new_x && $y == $new_y && $master eq [[$inst getMaster] getName]} continue
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
# Cells beside a changed one can lose their pin access to it (DRT-1231 on an
# untouched scan enable pin in the first try), so their nets are routed
# again as well.
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] x y master
    lassign [$inst getLocation] new_x new_y
    if {$x == $new_x && $y == $new_y && $master eq [[$inst getMaster] getName]} continue
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach area $changed_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set changed [$net getName] $net
    }
    break
  }
}
puts "eco_route: $neighbours cells beside them"

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_route: $touched cells new, resized or moved; [dict size $changed] nets routed again"

global_route -end_incremental -congestion_report_file $report_dir/eco_route_congestion.rpt
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route: $violations router violations"

filler_placement $route_fill_cells
global_connect
check_placement
write_db $out_dir/7_3_eco_route.odb
if {$violations} {
  error "eco_route: $violations router violations remain, see $report_dir/eco_route_drc.rpt"
}
