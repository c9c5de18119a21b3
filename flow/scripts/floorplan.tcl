# fsync floorplan: outline, buffer macros, pins, rows, taps and the M7 reservation

set input_db $::env(OUT_DIR)/2_scan.odb
source $::env(FLOW_DIR)/scripts/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measured area
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $macro_name} {
    lappend macros $inst
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 16} {
  error "expected 16 $macro_name instances, found [llength $macros]"
}
set macro_area [expr {16 * $macro_width * $macro_height}]

# Outline
# Taps and end caps depend on the outline, so the size is found twice. The
# width is a multiple of 0.432 um and the height of 2.16 um, which keeps sites,
# rows and the M4 to M6 tracks on one grid. A fixed outline in the settings
# takes the place of the measured one.
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set tap_area_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $tap_area_total + $macro_area) / $floorplan_utilization}]
  set core_height [expr {round(sqrt($core_area / $floorplan_aspect) / 2.16) * 2.16}]
  set core_width [expr {round($core_height * $floorplan_aspect / 0.432) * 0.432}]
  set rows [expr {int($core_height / $row_height)}]
  # rows are cut into five pieces beside the banks, each with two end caps
  set tap_area_total [expr {$rows * (ceil($core_width / (2.0 * $floorplan_tap_distance)) + 10) * $tap_area}]
}
if {[llength $floorplan_fixed_core]} {
  lassign $floorplan_fixed_core core_width core_height
}

# The die leaves a margin round the core so that the outer rails and their
# vias stay inside it.
set margin_x 3.24
set margin_y 2.16
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $site_name
source $make_tracks

# Buffer macros
# Each lane's eight macros sit along its own core edge, lane 0 north and lane 1
# south, flush with the east edge. Banks 2p and 2p+1 form pair p. The even bank
# is mirrored so that both macros' pin edges face the channel between them.
proc macro_position {name} {
  if {[regexp {lane\D*?(\d+).*bank\D*?(\d+)} $name -> lane bank]} {
    return [list $lane $bank]
  }
  set numbers [regexp -all -inline {\d+} $name]
  if {[llength $numbers] < 2} {
    error "can't tell lane and bank from $name"
  }
  return [lrange $numbers end-1 end]
}

# The four pairs of a bank fill the east half of the core, and whatever the
# macros leave goes to the four pin channels. The channel must hold at least
# the pin registers, the first read-select level and about five hold buffers
# for each of the 84 macro inputs it faces.
set channel [expr {floor(($core_width / 2 / 4 - 2 * $macro_width) / 0.054) * 0.054}]
if {$channel < $floorplan_min_channel} {
  error "pin channels of $channel um are under the $floorplan_min_channel um minimum"
}
set pair_width [expr {2 * $macro_width + $channel}]
set bank_west [expr {$margin_x + $core_width - 4 * $pair_width}]
set placed {}
set macro_report [open $report_dir/macros.txt w]
foreach inst $macros {
  lassign [macro_position [$inst getName]] lane bank
  if {$lane ni {0 1} || $bank < 0 || $bank > 7 || [dict exists $placed $lane,$bank]} {
    error "[$inst getName]: lane $lane bank $bank is not a free slot"
  }
  dict set placed $lane,$bank 1
  set pair [expr {$bank / 2}]
  set x [expr {$bank_west + $pair * $pair_width}]
  if {$bank % 2} {
    set x [expr {$x + $macro_width + $channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  set y [expr {$lane == 0 ? $margin_y + $core_height - $macro_height : $margin_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  puts $macro_report [format "%-50s lane %d bank %d  %8.3f %8.3f  %s" [$inst getName] $lane $bank \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
close $macro_report

source $::env(FLOW_DIR)/scripts/check_macros.tcl

# Rows and taps
# Rows stop a little short of the macros to leave their pins free. No row
# sliver is left beside a macro, since pairs abut and banks meet the core edge.
cut_rows -halo_width_x $floorplan_row_halo -halo_width_y $floorplan_row_halo
tapcell -distance $floorplan_tap_distance -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $floorplan_row_halo -halo_width_y $floorplan_row_halo

# Pins
# Symbols enter on the west edge and leave on the east edge between the two
# banks. Clocks and the core reset enter at the middle of the north edge, and
# the control network and scan ports along the west half of the south edge.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set east_low [expr {$margin_y + $macro_height + 2.0}]
set east_high [expr {$margin_y + $core_height - $macro_height - 2.0}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names {in_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {out_*}] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region top:[expr {$middle - 5}]-[expr {$middle + 5}]
set_io_pin_constraint -pin_names [port_names {ctrl_clk ctrl_rst_n cmd_* rsp_* scan_*}] -region bottom:2-[expr {$middle - 2}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.192

# M7 reservation
source $::env(TECH_DIR)/m7_bands.tcl

# Constraints
read_constraints $::env(SDC_FILE)
check_constraints floorplan

# Report
set file [open $report_dir/floorplan.txt w]
puts $file [format "die_width_um %.3f" $die_width]
puts $file [format "die_height_um %.3f" $die_height]
puts $file [format "core_width_um %.3f" $core_width]
puts $file [format "core_height_um %.3f" $core_height]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "tap_area_estimate_um2 %.1f" $tap_area_total]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "utilization_target %.3f" $floorplan_utilization]
puts $file [format "macro_channel_um %.3f" $channel]
puts $file [format "bank_west_um %.3f" $bank_west]
close $file
puts [format "floorplan: core %.3f x %.3f um, cells %.0f um2, macros %.0f um2" $core_width $core_height $cell_area $macro_area]

write_db $out_dir/3_floorplan.odb
