# Clock arrival at the port registers after the tree is built, with propagated clocks

source $::env(TECH_DIR)/tech.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# One corner a session, so the worst arrival is that corner's
set corner $::env(CHECK_CORNER)
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}

# Six buffers in front of one input register's clock pin
if {[info exists ::env(CHECK_DAMAGE)]} {
  # The timer's names drop the escapes that the database keeps in bus bits
  set inst [$block findInst $::env(CHECK_DAMAGE)]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $::env(CHECK_DAMAGE)]]
  }
  if {$inst eq "NULL"} {
    error "no instance $::env(CHECK_DAMAGE) to damage"
  }
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  $pin disconnect
  lassign [$inst getLocation] x y
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for {set index 0} {$index < 6} {incr index} {
    set buffer [odb::dbInst_create $block $master check_skew_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block check_skew_net_$index]
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(TECH_DIR)/rc.tcl
set_wire_rc -clock -layer $::env(CHECK_CLOCK_LAYER)
estimate_parasitics -placement

proc clock_pin {cell} {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    return ""
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  return ""
}

# Arrival of the clock at each register on a port path, in ps
# Scan chain ends count as port registers, as in sign-off. Arcs are traced
# through the scan inputs that case analysis turns off, and each register
# is kept only under its own clock.
foreach {clock inputs outputs} $::env(CHECK_PORTS) {
  set capture [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -trace_arcs all]
  set launch [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -trace_arcs all]
  set clocked [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set registers [dict create]
  foreach cell [concat $capture $launch] {
    if {![dict exists $clocked [get_full_name $cell]]} continue
    set pin [clock_pin $cell]
    if {$pin ne ""} {
      dict set registers [get_full_name $cell] $pin
    }
  }
  puts "RESULT registers_$clock [dict size $registers]"
  puts [format "RESULT period_%s %.1f" $clock [get_property [get_clocks $clock] period]]
  dict for {name pin} $registers {
    puts "ARRIVAL $clock $corner $name [get_property $pin arrival_max_rise]"
  }
}
