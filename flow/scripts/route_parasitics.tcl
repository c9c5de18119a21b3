# Global-route parasitics as the flow times them
#
# estimate_parasitics -global_routing writes its parasitics for each corner,
# route_parasitics.py gives back the capacitance on the pins' own nodes that
# the file leaves out and scales data nets by their pin count
# (route_cap_classes in flow/settings/route.tcl), and the files are read
# back for their corners. Nets that a repair changes afterwards are
# estimated again by the resizer, without the correction.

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
    puts [exec $python $::env(FLOW_DIR)/scripts/route_parasitics.py $file $fitted --classes $route_cap_classes]
    if {$corner eq ""} {
      read_spef $fitted
    } else {
      read_spef -corner $corner $fitted
    }
  }
}
