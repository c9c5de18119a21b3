# Port registers: the registers of a clock on paths from its inputs and to
# its outputs, scan chain ends included (arcs are traced through the scan
# inputs that case analysis turns off), each name with its clock pin.
# Sign-off holds their clock within 50 ps of the clock's mean at each corner.
proc port_registers {clock inputs outputs} {
  set cells [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -trace_arcs all]
  set cells [concat $cells [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -trace_arcs all]]
  set clocked [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set pins [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $clocked $name]} continue
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin]} {
      dict set pins $name $pin
    }
  }
  return $pins
}

# Port register clock skew
# Sign-off holds the clock at every port register within 50 ps of its clock's
# mean at each corner. The leaf driver of a port register further from the
# mean than the target at the slow corner is made RVT (early) or SLVT (late),
# once. The tree stage calls this on the placement estimate, the ECO stage on
# extraction; the flavours share footprint and pins, so nothing moves.
# Returns the number of drivers swapped.
proc balance_port_registers {block registers target tag} {
  set swaps 0
  foreach {clock inputs outputs} $registers {
    set pins [port_registers $clock $inputs $outputs]
    if {![dict size $pins]} {
      error "$tag: no port registers of $clock"
    }
    set arrivals [dict create]
    dict for {name pin} $pins {
      dict set arrivals $name [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    puts [format "%s: %d port registers of %s, mean clock arrival %.1f ps" $tag [dict size $pins] $clock $mean]
    set drivers [dict create]
    dict for {name arrival} $arrivals {
      set offset [expr {$arrival - $mean}]
      if {abs($offset) <= $target} continue
      set driver [get_pins -of_objects [get_nets -of_objects [dict get $pins $name]] -filter "direction == output"]
      set inst [[sta::sta_to_db_pin $driver] getInst]
      dict set drivers [$inst getName] [expr {$offset < 0 ? "R" : "SL"}]
      puts [format "%s: port register %s at %.1f ps, %+.1f ps from the mean" $tag $name $arrival $offset]
    }
    dict for {name flavour} $drivers {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {![regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$flavour" twin_name]} continue
      if {$twin_name eq [$master getName]} continue
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swaps
    }
  }
  return $swaps
}
