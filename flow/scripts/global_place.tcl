# fsync global placement and scan stitching by location

set input_db $::env(OUT_DIR)/4_pdn.odb
source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/scan_chains.tcl

set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/check_macros.tcl
read_constraints $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/gate_latency.tcl
set_gate_latency $block
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -clock -layer $cts_wire_layer
source $::env(TECH_DIR)/route_layers.tcl

# Pins against a first placement
global_placement -skip_io -density $place_density
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.192

# Global placement
# CI sets CI_PLACEMENT=1 to stop after the first of the tool's two timing
# reweightings (at 64% overflow), since each round repeats the resizer's
# repair and a full timing update. The release flow never sets it.
set timing_args {}
if {[info exists ::env(CI_PLACEMENT)] && $::env(CI_PLACEMENT)} {
  set timing_args {-timing_driven_net_reweight_overflow {64}}
}
global_placement -timing_driven -routability_driven -density $place_density {*}$timing_args

# Scan chains by location
# Flops are taken one clock net at a time, so that neighbours in a chain hang
# on the same gated branch of the tree and a chain link sees little skew. The
# groups follow each other from west to east, and inside a group the chain
# runs back and forth in 10 um strips of y.
proc serpentine {flops} {
  global block
  set step [expr {10 * [$block getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $step}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
set groups {}
foreach inst [scan_flops $block] {
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set keyed {}
dict for {net flops} $groups {
  set sum 0
  foreach inst $flops {
    incr sum [lindex [$inst getLocation] 0]
  }
  lappend keyed [list [expr {$sum / [llength $flops]}] [serpentine $flops]]
}
set ordered {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend ordered {*}[lindex $item 1]
}
set chains [assign_chains $ordered]
set chains [stitch_chains $block $chains]
write_chain_report $report_dir/scan_chains.txt $chains
check_constraints global

write_db $out_dir/5_1_global.odb
