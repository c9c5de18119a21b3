# Worst slack at every port, each side and transition, in ps

proc write_port_slacks {path} {
  set file [open $path w]
  foreach port [lsort -command compare_names [get_ports *]] {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    puts $file "[get_full_name $port] [join $values]"
  }
  close $file
}

proc compare_names {first second} {
  return [string compare [get_full_name $first] [get_full_name $second]]
}
