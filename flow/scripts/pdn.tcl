# fsync power grid from the M1 and M2 rails up to the M9 supply pins

set input_db $::env(OUT_DIR)/3_floorplan.odb
source $::env(FLOW_DIR)/scripts/open.tcl

set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.513

# M7 straps stay inside the gaps between the reservation bands. A gap spans
# 7.936 um around every multiple of the band pitch from the die's west edge,
# and each pair is centred in its gap. Offsets count from the core's edge.
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_spacing 2.0
set m7_start [expr {$m7_band_pitch - $pdn_m7_width - $m7_spacing / 2}]
set m7_offset [expr {fmod($m7_start - $core_west + 10 * $m7_band_pitch, $m7_band_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $m7_spacing \
  -pitch $m7_band_pitch -offset [format %.3f $m7_offset]
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing 2.0 -pitch $pdn_m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing 2.0 -pitch $pdn_m9_pitch \
  -offset [format %.3f [expr {$m7_offset + 1.0}]]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays break the via spacing rule, and the default V8 arrays
# break the deck's wire rule, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Buffer macro grid
# The macros' supply pins are horizontal M4 bars across the whole macro. Dense
# M5 straps pick them up and join the M6 straps of the core grid, which makes
# the grid denser over the banks, where the current density is highest.
define_pdn_grid -name sram -macro -cells $macro_name -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_macro_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# M7 straps against the bands
set layer [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {![llength $bands]} {
  error "no M7 reservation bands in the floorplan"
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      foreach band $bands {
        if {[$box xMin] < [lindex $band 1] && [lindex $band 0] < [$box xMax]} {
          error "M7 strap of $net at x [expr {[$box xMin] / double($dbu)}] um lies in a reservation band"
        }
      }
    }
  }
}

# Supply checks
# Every supply pin must sit on its net, and both nets must be connected from
# every pin up to the M9 supply pins, or the flow stops here.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$floating} {
  error "$floating supply pins are unconnected"
}
source $::env(TECH_DIR)/rc.tcl
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt]} {
    error "check_power_grid failed on $net, see $report_dir/pdn_$net.rpt"
  }
}

write_db $out_dir/4_pdn.odb
