# M7 probe wires: isolated wires laid in the free M7 tracks of a routed
# database and extracted with the kit's rules (scripts/records/m7_probes.py).
#
# Every PROBE_STEP-th M7 track from PROBE_RESIDUE on gets probe wires of
# PROBE_LEN um, 2 um apart along the track, wherever the wire and its
# spacing miss every M7 shape of the database (straps, obstructions and
# signal wires). Each probe is a net of its own without pins. Writes
# PROBE_OUT.txt (probe positions, the M7 supply straps and the band pitch) and
# PROBE_OUT.spef.

source $::env(TECH_DIR)/tech.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set core [$block getCoreArea]
set out [open $::env(PROBE_OUT).txt w]

set taken {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m7} continue
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$box isVia] && [$box getDY] > [$core dy] / 2} {
          puts $out [format "strap %s %.4f %.4f" [$net getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {![$box isVia] && [odb::dbWirePathShape_layer_get $shape] eq $m7} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The reservation bands: east edge of the westmost band and the band pitch
set edges {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box getDX] > $dbu} {
    lappend edges [$box xMax]
  }
}
set edges [lsort -integer $edges]
if {[llength $edges] < 2} {
  error "fewer than two M7 reservation bands"
}
puts $out [format "bands %.4f %.4f" [expr {[lindex $edges 0] / double($dbu)}] \
  [expr {([lindex $edges 1] - [lindex $edges 0]) / double($dbu)}]]

set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] origin lines step
set half [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set length [expr {round($::env(PROBE_LEN) * $dbu)}]
set gap [expr {round(2.0 * $dbu)}]
set probes 0
for {set line $::env(PROBE_RESIDUE)} {$line < $lines} {incr line $::env(PROBE_STEP)} {
  set x [expr {$origin + $line * $step}]
  if {$x - $half < [$core xMin] || $x + $half > [$core xMax]} continue
  for {set y [expr {[$core yMin] + $dbu}]} {$y + $length < [$core yMax]} {set y [expr {$y + $length + $gap}]} {
    set free 1
    foreach box $taken {
      lassign $box x0 y0 x1 y1
      if {$x + $half + $spacing > $x0 && $x - $half - $spacing < $x1 && $y + $length + $spacing > $y0 && $y - $spacing < $y1} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set net [odb::dbNet_create $block probe_$probes]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + $length}]
    $encoder end
    puts $out [format "probe probe_%d %.4f %.4f %.4f" $probes [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $::env(PROBE_LEN)]
    incr probes
  }
}
close $out
puts "RESULT probes $probes"
if {$probes == 0} {
  error "no free M7 track for a probe"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(PROBE_OUT).spef
