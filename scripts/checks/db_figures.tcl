# Areas, cell counts, M7 obstructions and wire layers of one database

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas and counts by kind of cell
set area [dict create cell 0.0 tap 0.0 fill 0.0 macro 0.0]
set count [dict create cell 0 tap 0 fill 0 macro 0 slvt 0 lvt 0 rvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } else {
    set kind cell
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr count [dict get {SL slvt L lvt R rvt} $flavour]
    }
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
dict for {kind value} $area {
  puts [format "RESULT %s_area_um2 %.3f" $kind $value]
}
dict for {kind value} $count {
  puts "RESULT ${kind}_count $value"
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "RESULT core_area_um2 %.3f" [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
puts [format "RESULT die_um %.4f %.4f %.4f %.4f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# M7 obstructions and tracks
set m7 [[ord::get_db_tech] findLayer M7]
set index 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  puts [format "RESULT m7_obstruction_%d %.4f %.4f %.4f %.4f" $index [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  incr index
}
puts "RESULT m7_obstructions $index"
set grid [$block findTrackGrid $m7]
if {$grid ne "NULL"} {
  set patterns [$grid getNumGridPatternsX]
  puts "RESULT m7_track_patterns $patterns"
  for {set pattern 0} {$pattern < $patterns} {incr pattern} {
    lassign [$grid getGridPatternX $pattern] origin lines step
    puts [format "RESULT m7_track_pattern_%d %.4f %d %.4f" $pattern [expr {$origin / double($dbu)}] $lines [expr {$step / double($dbu)}]]
  }
}

# Wires of signal and clock nets by layer, and any wire inside an M7 obstruction
if {[info exists ::env(CHECK_WIRES)]} {
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set routed 0
  set shapes [dict create]
  set in_bands 0
  set first_in_band ""
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        dict incr shapes "[$net getSigType]_$layer"
        if {$layer ne "M7" || [$shape isVia]} continue
        foreach band $bands {
          lassign $band x0 y0 x1 y1
          if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            incr in_bands
            if {$first_in_band eq ""} {
              set first_in_band [$net getName]
            }
          }
        }
      }
    }
  }
  puts "RESULT routed_nets $routed"
  dict for {key value} $shapes {
    puts "RESULT shapes_$key $value"
  }
  puts "RESULT m7_band_wires $in_bands $first_in_band"
}
