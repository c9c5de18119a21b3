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
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
repair_clock_nets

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

dict for {name root} $macro_clocks {
  set inst [$block findInst $name]
  lassign [$inst getLocation] macro_x macro_y
  set best ""
  foreach register $registers {
    lassign $register x y net register_root
    if {$register_root ne $root} continue
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register clock net of $root near $name"
  }
  [$inst findITerm clk] connect $best
}

# Constraints again with the tree in place
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
check_constraints cts

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
write_db $out_dir/6_1_tree.odb

# Setup at the slow corner, then hold at both corners
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_report cts
write_db $out_dir/6_cts.odb
