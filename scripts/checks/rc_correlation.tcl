# Global-route estimate against extraction on a routed database: parasitics, slack and wire layers

source $::env(TECH_DIR)/tech.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set folder $::env(CHECK_FOLDER)

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
source $::env(CHECK_VIA_RC)

proc worst_setup_ps {} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    if {$worst eq "" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  if {$worst eq ""} {
    error "no constrained setup path"
  }
  return [expr {$worst * 1e12}]
}

# Global routes again where the database kept no guides
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
puts "RESULT guided_nets $guided"
if {$guided == 0} {
  source $::env(TECH_DIR)/route_layers.tcl
  global_route
}

# The flow's parasitics from the global routes: the estimate, made whole and
# corrected by flow/scripts/route_parasitics.tcl as the route stage does
source $::env(FLOW_DIR)/settings/route.tcl
source $::env(FLOW_DIR)/scripts/route_parasitics.tcl
read_route_parasitics $folder/route
file copy -force $folder/route/route_estimate_fitted.spef $folder/estimated.spef
puts [format "RESULT slack_estimated_ps %.2f" [worst_setup_ps]]

# Extraction with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $folder/extracted.spef
read_spef $folder/extracted.spef
puts [format "RESULT slack_extracted_ps %.2f" [worst_setup_ps]]

# Wire length of each routed net by layer, vias left out
set dbu [$block getDbUnitsPerMicron]
set file [open $folder/net_layers.txt w]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths [dict create]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
      set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
      if {[dict exists $lengths $layer]} {
        set length [expr {$length + [dict get $lengths $layer]}]
      }
      dict set lengths $layer $length
    }
  }
  puts $file "[$net getName] $lengths"
  incr routed
}
close $file
puts "RESULT routed_nets $routed"
