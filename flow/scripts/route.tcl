# fsync routing on M2 to M7 around the M7 reservation

set input_db $::env(OUT_DIR)/6_cts.odb
source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(TECH_DIR)/rc.tcl
source $::env(TECH_DIR)/via_rc.tcl
source $::env(TECH_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/scripts/route_parasitics.tcl

# Keep-outs beside the M7 supply straps
# On M7 a signal wire on the track next to a supply strap carries 26% more
# capacitance per um than one three or more tracks away (probe wires in
# run -16's routed database, runs/rc_fit.rst), and the global-route estimate
# cannot know the track. An obstruction of route_m7_keepout um on each side
# of every M7 strap keeps signal wires off the two nearest tracks, so every
# M7 signal wire sees the surroundings that the estimate's M7 capacitance is
# fitted to (ROUTE_CAP_FIT in flow/tech/setup.py).
set m7 [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($route_m7_keepout * $dbu)}]
set core_height [[$block getCoreArea] dy]
set keepouts 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getDY] < $core_height / 2} continue
      odb::dbObstruction_create $block $m7 [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]
      odb::dbObstruction_create $block $m7 [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]
      incr keepouts 2
    }
  }
}
if {$keepouts == 0} {
  error "route: no M7 supply strap for the keep-outs"
}
puts "route: $keepouts M7 keep-outs of $route_m7_keepout um beside the supply straps"

# Global route
global_route -congestion_report_file $report_dir/route_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
set plain_wns [worst_slack max -corner slow]
read_route_parasitics $out_dir/route_parasitics
write_stage_report global_route_start

# repair_design and repair_timing estimate the global routes again for
# themselves, without the correction of route_parasitics.tcl, so the setup
# margin of the repair is raised by what the correction takes from the worst
# path at the start of the stage.
set route_margin_shift [expr {max(0.0, $plain_wns - [worst_slack max -corner slow])}]
puts [format "route: worst setup slack %.1f ps as estimated, %.1f ps corrected; repair margin %.1f ps" \
  $plain_wns [worst_slack max -corner slow] [expr {$route_setup_margin + $route_margin_shift}]]

# Repair on global-route parasitics
# Placement estimates miss the routed wire by some 40 ps on the worst paths
# (runs/route.rst), so slew, setup and hold are repaired again here. The
# cells that move are legalised and only their nets are routed again.
# The macros' data inputs lost about 6 ps of hold from global route to
# extraction in final-8, where other endpoints lost little, so their clock
# pins carry extra hold uncertainty in this repair only.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_name"] -filter "name == clk"]
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $route_macro_hold_margin}] $macro_clock_pins

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin [expr {$route_setup_margin + $route_margin_shift}] -skip_last_gasp
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
read_route_parasitics $out_dir/route_parasitics
write_stage_report global_route
write_db $out_dir/7_1_global_route.odb

# Antennas
# The kit has no antenna rules, so this only confirms that nothing is flagged.
check_antennas -report_file $report_dir/antenna.rpt

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iterations -verbose 1
set violations [detailed_route_num_drvs]
write_db $out_dir/7_1_detailed.odb
set file [open $report_dir/route_violations.txt w]
puts $file "route_violations $violations"
close $file

# Fill
filler_placement $route_fill_cells
global_connect
check_placement

write_db $out_dir/7_route.odb
if {$violations} {
  puts "route: $violations violations remain, see $report_dir/route_drc.rpt"
}
