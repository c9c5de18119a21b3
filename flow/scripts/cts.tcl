# fsync clock trees, one per clock, and timing repair against them

set input_db $::env(OUT_DIR)/5_place.odb
source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/report.tcl

set block [ord::get_db_block]
read_constraints $::env(SDC_FILE)
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -clock -layer $cts_wire_layer

# Buffer macro clocks off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before their registers. We take their clock pins off and hang each one on
# the leaf net of its nearest register after the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_name} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# Trees
# Dummy loads are left out because the tree builder finds no physical master
# for its dummy inverter in this kit (CTS-0118).
# Leaf cluster diameter
# Twice the diameter of a disc that holds one cluster's sinks at the mean
# register density of the free core, so clusters in sparse regions stay
# short instead of reaching across them.
set dbu [$block getDbUnitsPerMicron]
set sinks 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } elseif {[$master isSequential]} {
    incr sinks
  }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area}]
set register_density [expr {$sinks / $free_area}]
set cluster_diameter [expr {2.0 * 2.0 * sqrt($cts_leaf_sinks / (3.14159 * $register_density))}]
puts [format "cts: %d registers on %.0f um2, %.3f per um2, leaf clusters of %d sinks within %.1f um" \
  $sinks $free_area $register_density $cts_leaf_sinks $cluster_diameter]

repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_enable -sink_clustering_size $cts_leaf_sinks \
  -sink_clustering_max_diameter $cluster_diameter -sink_clustering_buffer $cts_leaf_buffer \
  -repair_clock_nets -dont_use_dummy_load
repair_clock_nets

# One trunk for gates and registers
source $::env(FLOW_DIR)/scripts/cts_trunk.tcl
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    trunk_build $block [get_full_name $source] $report_dir/cts_trunk_[get_full_name $source].txt
  }
}

# Macro clocks onto the register tree
proc clock_net_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # Only buffers are walked through. A clock gate ends the walk, so the
    # macros never land on a gated branch.
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set roots {}
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $roots $name]} {
    dict set roots $name [clock_net_root $net]
  }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $net [dict get $roots $name]]
}

# Each macro gets a leaf buffer of its own beside its clock pin, driven from
# the net that drives its nearest register leaf. The macro clock then has as
# many stages as its neighbours' and no register leaf carries the 25 fF pin:
# hung straight on a leaf, macro pins read up to 189 ps at TT in final-8.
set macro_buffer [[ord::get_db] findMaster $cts_leaf_buffer]
set macro_leaves 0
dict for {name root} $macro_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    lassign [$inst getLocation] pin_x pin_y
  }
  set best ""
  foreach register $registers {
    lassign $register x y net register_root
    if {$register_root ne $root} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register clock net of $root near $name"
  }
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    error "register leaf [$best getName] near $name has no buffer driving it"
  }
  set parent [[$leaf_driver findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$macro_leaves]
  set leaf [odb::dbNet_create $block clknet_macro_$macro_leaves]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  $pin disconnect
  $pin connect $leaf
  set box [$inst getBBox]
  $buffer setLocation [expr {[$box xMin] - [$macro_buffer getWidth] - 2 * $dbu}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr macro_leaves
}
puts "cts: $macro_leaves macro clock pins on leaf buffers of their own"

# Constraints again with the tree in place
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
check_constraints cts

estimate_parasitics -placement
# Scan chain ends near their clock's port register mean (chain_ends.tcl)
source $::env(FLOW_DIR)/scripts/scan_chains.tcl
source $::env(FLOW_DIR)/scripts/port_registers.tcl
source $::env(FLOW_DIR)/scripts/chain_ends.tcl
puts "cts: [rebalance_chain_ends $block $report_dir/cts_chain_ends.txt] scan chain ends replaced"
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
# Port registers near their clock's mean: leaf drivers one flavour slower
# or faster (port_registers.tcl)
puts "cts: [balance_port_registers $block $eco_port_registers $cts_port_skew_target cts] port register clock drivers swapped for skew"
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
write_stage_report cts_start
write_db $out_dir/6_1_tree.odb

# Setup at the slow corner, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_report cts
write_db $out_dir/6_cts.odb
