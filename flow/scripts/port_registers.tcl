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
