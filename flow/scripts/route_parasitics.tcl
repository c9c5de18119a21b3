# Global-route parasitics as the flow times them
#
# estimate_parasitics -global_routing writes its parasitics for each corner,
# route_parasitics.py gives back the capacitance on the pins' own nodes that
# the file leaves out and scales data nets by their pin count
# (route_cap_classes in flow/settings/route.tcl), and the files are read
# back for their corners. Nets that a repair changes afterwards are
# estimated again by the resizer, without the correction.
#
# M7 capacitance per um changes across the block with what lies around it
# (M6 and M8 straps, M6 wiring): 0.089 to 0.125 fF/um by gap and 10 um of
# height against a mean of 0.109 fF/um. M7 carries only a few signal nets,
# so one long net decides the layer's figure, and the estimate's single M7
# value (ROUTE_CAP_FIT in flow/tech/setup.py, the probes' mean) is
# corrected net by net from the map of flow/settings/m7_cap_map.tcl (probe
# wires extracted in routed layouts, scripts/records/m7_probes.py): each
# vertical M7 guide adds the map's capacitance per um above its mean along
# its length, before the net's class factor.

source $::env(FLOW_DIR)/settings/m7_cap_map.tcl

proc m7_map_capacitance {file} {
  global m7_cap_map m7_cap_map_origin m7_cap_map_pitch m7_cap_map_ybin m7_cap_map_mean
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [[ord::get_db_tech] findLayer M7]
  set out [open $file w]
  puts $out "# M7 capacitance from flow/settings/m7_cap_map.tcl against its mean, fF per net"
  set guided 0
  set nets 0
  set total 0.0
  foreach net [$block getNets] {
    set delta 0.0
    set on_m7 0
    foreach guide [$net getGuides] {
      incr guided
      if {[$guide getLayer] ne $m7} continue
      set box [$guide getBox]
      # a vertical run from the centre of its first gcell to that of its last
      if {[$box dy] <= [$box dx]} continue
      set on_m7 1
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set gap [expr {int(floor(($x - $m7_cap_map_origin) / $m7_cap_map_pitch))}]
      set y0 [expr {([$box yMin] + [$box dx] / 2.0) / $dbu}]
      set y1 [expr {([$box yMax] - [$box dx] / 2.0) / $dbu}]
      for {set y $y0} {$y < $y1} {set y [expr {$y + 1.0}]} {
        set step [expr {min(1.0, $y1 - $y)}]
        set key "$gap,[expr {int(floor(($y + $step / 2) / $m7_cap_map_ybin))}]"
        if {[dict exists $m7_cap_map $key]} {
          set delta [expr {$delta + ([dict get $m7_cap_map $key] - $m7_cap_map_mean) * $step}]
        }
      }
    }
    if {$on_m7} {
      puts $out [format "%s %.6f" [$net getName] $delta]
      incr nets
      set total [expr {$total + $delta}]
    }
  }
  close $out
  if {$guided == 0} {
    error "m7_map_capacitance: the database holds no global route guides"
  }
  puts [format "route_parasitics: %d nets with M7 guides, %+.3f fF from the M7 map" $nets $total]
}

proc read_route_parasitics {folder} {
  global route_cap_classes
  file mkdir $folder
  set base $folder/route_estimate
  foreach file [glob -nocomplain $base*.spef] {
    file delete $file
  }
  estimate_parasitics -global_routing -spef_file $base.spef
  set python python3
  if {[info exists ::env(PYTHON)] && $::env(PYTHON) ne ""} {
    set python $::env(PYTHON)
  }
  m7_map_capacitance $folder/m7_map.txt
  set pairs {}
  if {[file exists $base.spef]} {
    set pairs [list "" $base.spef]
  } else {
    foreach corner [sta::scenes] {
      set name [expr {[catch {$corner name} value] ? $corner : $value}]
      lappend pairs $name ${base}_$name.spef
    }
  }
  foreach {corner file} $pairs {
    if {![file exists $file]} {
      error "read_route_parasitics: the estimate wrote no $file"
    }
    set fitted [file rootname $file]_fitted.spef
    puts [exec $python $::env(FLOW_DIR)/scripts/route_parasitics.py $file $fitted --classes $route_cap_classes \
      --extra $folder/m7_map.txt]
    if {$corner eq ""} {
      read_spef $fitted
    } else {
      read_spef -corner $corner $fitted
    }
  }
}
