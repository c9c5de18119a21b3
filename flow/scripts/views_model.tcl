# fsync timing model of one mode at one corner, from the final database with extracted parasitics

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/scripts/views_ports.tcl
set out_dir $::env(OUT_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set work $out_dir/views_work/${mode}_$corner
file mkdir $work
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# One corner only
# With several corners in one session, a model can take another corner's
# clock-to-output delays.
set corner_libs {ss slow_libs ff fast_libs tt typical_libs}
read_db $out_dir/8_final.odb
foreach lib [concat [set [dict get $corner_libs $corner]] $macro_libs] {
  read_liberty $lib
}
read_spef $out_dir/8_final.spef

# Constraints of the model
# The mode's hand-off constraints are read with plain port delays and without
# port drivers. write_timing_model counts the clock port's driving cell into
# every arc, and the model holds no port delay, so neither belongs in it.
set file [open $out_dir/views/fsync_$mode.sdc]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text { } text
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
set flat_lines {}
set model_lines {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell } $line]} {
    continue
  }
  lappend flat_lines $line
  # The wrapper holds the model alone, and the fitted model carries the derates itself.
  if {![regexp {^\s*(current_design|set_timing_derate) |get_(pins|cells|nets|lib_cells)} $line]} {
    lappend model_lines $line
  }
}
foreach {name lines} [list flat.sdc $flat_lines model.sdc $model_lines] {
  set file [open $work/$name w]
  puts $file [join $lines "\n"]
  close $file
}
read_sdc $work/flat.sdc

# Scan enable at the flops
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode the registers behind the gates were untimed and the model
# gave their scan ports no arcs. The case value moves from the port to the
# scan flops' SE pins, and the gates pass the clock.
if {[regexp {set_case_analysis 1 \[get_ports \{?scan_en\}?\]} $text]} {
  unset_case_analysis [get_ports scan_en]
  set scan_pins {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match */SE [get_full_name $pin]]} {
        lappend scan_pins $pin
      }
    }
  }
  set_case_analysis 1 $scan_pins
}

# Port slacks before the model
# Read after write_timing_model, output slacks came out up to 2.3 ps off a
# fresh session's on the same files.
write_port_slacks $work/flat_ports.txt
write_timing_model -library_name fsync_${mode}_$corner -cell_name fsync $work/raw.lib

# Wrapper with the block's ports, one instance of the model
set block [ord::get_db_block]
set ranges [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
    dict lappend ranges $name $index
  }
  dict set directions $name [string tolower [$bterm getIoType]]
}
set names [lsort [dict keys $directions]]
set file [open $work/wrapper.v w]
puts $file "module fsync_model ([join $names {, }]);"
foreach name $names {
  set range ""
  if {[dict exists $ranges $name]} {
    set indices [lsort -integer [dict get $ranges $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  puts $file "  [dict get $directions $name] $range$name;"
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $file "  fsync u_fsync ([join $connections {, }]);"
puts $file "endmodule"
close $file
