# fsync ECO round on the routed database: setup and hold repaired on
# extracted parasitics by threshold swaps alone. The flavours of a cell share
# its footprint and pin shapes, so every routed wire stays valid and nothing
# is placed or routed again. Rerouting after new buffers turned into a full
# reroute of the block on top of the old wires (1.4 million violations after
# 60% of the first pass), which is why this stage adds no cell. Extraction
# drops the router's patches from the database, so the stage writes its swaps
# as a list, and the final stage applies them to the routed database.

set input_db $::env(OUT_DIR)/7_route.odb
source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(TECH_DIR)/rc.tcl
source $::env(TECH_DIR)/via_rc.tcl

# Masters as routed
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/7_2_eco_start.spef
read_spef -corner slow $out_dir/7_2_eco_start.spef
read_spef -corner fast $out_dir/7_2_eco_start.spef
write_stage_report eco_start

# Flavour of a master and its twin in another flavour
proc flavour_of {name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    return $flavour
  }
  return ""
}

proc twin {master flavour} {
  set name [$master getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour" twin_name
  set twin [$::db findMaster $twin_name]
  if {$twin eq "NULL" || $twin_name eq $name} {
    return ""
  }
  return $twin
}

# Cells that drive the data path of a timing path, macros left out. Flops
# are left out of setup swaps, since a faster flop would also shorten the
# hold of its scan shift path. A path found by find_timing_paths is read
# before the next search, which frees it.
proc path_cells {path with_flops} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || (!$with_flops && [$master isSequential])} continue
    if {[flavour_of [$master getName]] eq ""} continue
    lappend cells [list $inst $pin]
  }
  return $cells
}

proc worst_path {side corner} {
  return [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
}

proc make_faster {inst} {
  set faster {R L L SL}
  set flavour [flavour_of [[$inst getMaster] getName]]
  if {![dict exists $faster $flavour]} {
    return 0
  }
  set target [twin [$inst getMaster] [dict get $faster $flavour]]
  if {$target eq ""} {
    return 0
  }
  $inst swapMaster $target
  return 1
}

# Clock slew at TT
# The flow's clock slew check runs on this extraction in a session of its
# own (TT views only), and the driver of every clock sink pin over its
# target is made one flavour faster. The final stage runs the check again.
set clock_report_dir $report_dir/eco_clock_slew
catch {exec env CHECK_DB=$input_db CHECK_SPEF=$out_dir/7_2_eco_start.spef CHECK_SDC=$::env(SDC_FILE) \
  CHECK_REPORT_DIR=$clock_report_dir openroad -exit -no_init -threads 2 \
  $::env(FLOW_DIR)/scripts/clock_slew.tcl >& $clock_report_dir.log}
set pins_file $clock_report_dir/clock_slew_func_pins.txt
if {![file exists $pins_file]} {
  error "eco: the clock slew check wrote no pin list, see $clock_report_dir.log"
}
set clock_swaps 0
set file [open $pins_file]
while {[gets $file line] >= 0} {
  lassign $line slew class pin driver net
  if {$slew <= $clock_slew_target_tt || $class ni {register macro other} || $driver eq "-"} continue
  # The check writes names as timing reports them, and the database keeps
  # the brackets of bus-indexed instance names escaped
  set driver_name [string range $driver 0 [expr {[string last / $driver] - 1}]]
  set driver_inst [$block findInst $driver_name]
  if {$driver_inst eq "NULL"} {
    set driver_inst [$block findInst [string map {\[ \\[ \] \\]} $driver_name]]
  }
  if {$driver_inst eq "NULL"} {
    error "eco: no instance $driver_name for clock sink $pin"
  }
  incr clock_swaps [make_faster $driver_inst]
}
close $file
puts "eco: $clock_swaps clock drivers made faster for the TT clock slew target"

# Port register skew
# The trunk leaves some gated branches early or late, and extraction moves
# the leaves against the tree stage's estimate, so the port registers are
# balanced once more on extraction, before timing repair (port_registers.tcl).
source $::env(FLOW_DIR)/scripts/port_registers.tcl
set skew_swaps [balance_port_registers $block $eco_port_registers $eco_port_skew_target eco]
puts "eco: $skew_swaps port register clock drivers swapped for skew"

# Setup: every cell on the worst path one flavour faster, until the margin holds
set setup_swaps 0
for {set round 0} {$round < $eco_setup_rounds} {incr round} {
  if {[worst_slack max -corner slow] >= $eco_setup_margin} break
  set swapped 0
  foreach cell [path_cells [worst_path max slow] 0] {
    incr swapped [make_faster [lindex $cell 0]]
  }
  incr setup_swaps $swapped
  if {!$swapped} {
    puts "eco: no faster flavour left on the worst setup path"
    break
  }
}
puts [format "eco: %d setup swaps in %d rounds, setup %.1f ps" $setup_swaps $round [worst_slack max -corner slow]]

# Slew: the driver of every pin over its slew limit one flavour faster, since
# extraction raises the slew of a few long nets past what repair at global
# route left
set slew_swaps 0
for {set round 0} {$round < 4} {incr round} {
  if {[sta::max_slew_violation_count] == 0} break
  set swapped 0
  foreach line [split [capture_output {report_check_types -max_slew -violators}] "\n"] {
    if {![regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL"} continue
      incr swapped [make_faster [$iterm getInst]]
    }
  }
  incr slew_swaps $swapped
  if {!$swapped} break
}
puts "eco: $slew_swaps slew swaps, [sta::max_slew_violation_count] pins over their slew limit"

# Hold: cells on the worst hold path one flavour slower, one at a time.
# Only cells whose output has setup room are tried, and a swap that still
# costs setup its margin is undone.
set slower {SL L L R}
set hold_swaps 0
set hold_undone 0
set tried [dict create]
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
  if {[worst_slack min -corner fast] >= $eco_hold_margin} break
  set progress 0
  foreach cell [lreverse [path_cells [worst_path min fast] 1]] {
    lassign $cell inst pin
    if {[dict exists $tried [$inst getName]]} continue
    dict set tried [$inst getName] 1
    if {[get_property $pin slack_max] < $eco_setup_margin + $eco_hold_setup_room} continue
    set master [$inst getMaster]
    set flavour [flavour_of [$master getName]]
    if {![dict exists $slower $flavour]} continue
    set target [twin $master [dict get $slower $flavour]]
    if {$target eq ""} continue
    $inst swapMaster $target
    if {[worst_slack max -corner slow] < $eco_setup_margin} {
      $inst swapMaster $master
      puts "eco: hold swap of [$inst getName] undone"
      incr hold_undone
      continue
    }
    puts "eco: hold swap of [$inst getName] to [$target getName]"
    incr hold_swaps
    set progress 1
    break
  }
  if {!$progress} {
    puts "eco: no swap left on the worst hold path"
    break
  }
}
puts [format "eco: %d hold swaps, %d undone, hold %.1f ps at the fast corner" $hold_swaps $hold_undone [worst_slack min -corner fast]]

write_stage_report eco

# Swap list for the final stage
set file [open $out_dir/7_2_eco_swaps.tcl w]
puts $file "# Threshold swaps of the ECO stage, written by flow/scripts/eco.tcl"
set swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $routed_masters [$inst getName]] ne $master} {
    puts $file [list eco_swap [$inst getName] $master]
    incr swaps
  }
}
close $file
puts "eco: $swaps cells in the swap list"
