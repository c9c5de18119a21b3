# Clock pin slew at the typical corner on the flow's extraction

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/settings/cts.tcl

set database $::env(CHECK_DB)
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
} else {
  set spef [file rootname $database].spef
}
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
} else {
  set sdc $::env(SDC_FILE)
}
set target $clock_slew_target_tt
if {[info exists ::env(CLOCK_SLEW_TARGET)]} {
  set target $::env(CLOCK_SLEW_TARGET)
}
foreach file [concat [list $database $spef $sdc] $typical_libs $macro_libs] {
  if {![file isfile $file]} {
    error "clock slew check: missing $file"
  }
}

read_db $database
set block [ord::get_db_block]

# Typical views only
suppress_message STA 1212
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}

# Every master with signal pins needs a timing view, or the walk below stops short
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unmodelled {}
dict for {name master} $masters {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins && [llength [get_lib_cells -quiet */$name]] == 0} {
    lappend unmodelled $name
  }
}
if {[llength $unmodelled]} {
  error "clock slew check: no typical view of [join $unmodelled {, }]"
}

# The SPEF is read after the SDC, whose port budgets update the timing as it is read
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# Clock network
# We walk from each clock source through every cell whose output the timer
# carries the clock on (buffers, inverters, clock gates) to the sinks.
set scene [sta::cmd_scene]
set drivers {}
foreach clock [all_clocks] {
  lappend drivers {*}[get_property $clock sources]
}
set records {}
set seen [dict create]
set unannotated {}
while {[llength $drivers]} {
  set drivers [lassign $drivers driver]
  set driver_name [get_full_name $driver]
  if {[dict exists $seen $driver_name]} {
    continue
  }
  dict set seen $driver_name 1

  # The timer gives no net for a port, so the database is asked instead
  if {[get_property $driver is_port]} {
    set net [get_nets [[[$block findBTerm $driver_name] getNet] getName]]
    set class port
  } else {
    set net [get_nets -of_objects $driver]
    set class tree
  }
  set net_name [get_full_name $net]
  if {![sta::parasitics_annotated $driver $scene]} {
    lappend unannotated $net_name
  }
  lappend records [list [get_property $driver slew_max] $driver_name $class "" $net_name]

  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set outputs {}
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend outputs $output
      }
    }
    if {[llength $outputs]} {
      set class [expr {[get_property $driver is_port] ? "port" : "tree"}]
      lappend drivers {*}$outputs
    } elseif {[[dict get $masters [get_property $cell ref_name]] isBlock]} {
      set class macro
    } elseif {[get_property $load is_register_clock]} {
      set class register
    } else {
      set class other
    }
    lappend records [list [get_property $load slew_max] [get_full_name $load] $class $driver_name $net_name]
  }
}

# Totals by class
if {[llength $unannotated]} {
  error "clock slew check: [llength $unannotated] clock nets have no parasitics in $spef, first [lindex $unannotated 0]"
}
set totals [dict create port 0 tree 0 register 0 macro 0 other 0]
set over [dict create port 0 tree 0 register 0 macro 0 other 0]
set worst [dict create port 0.0 tree 0.0 register 0.0 macro 0.0 other 0.0]
# The target holds at the clock pins of registers, macros and any other
# sink, the pins whose slew the specification limits. Pins inside the tree
# and on a clock port's net (driven by the constraints' driving cell) are
# counted and reported, and not judged.
set judged {register macro other}
foreach record $records {
  lassign $record slew name class
  dict incr totals $class
  if {$slew > $target} {
    dict incr over $class
  }
  if {$slew > [dict get $worst $class]} {
    dict set worst $class $slew
  }
}
if {[dict get $totals register] == 0} {
  error "clock slew check: no register clock pins found from [llength [all_clocks]] clocks"
}

# Report
set mode [lindex [split [file rootname [file tail $sdc]] _] end]
if {[info exists ::env(CHECK_REPORT_DIR)]} {
  set report_dir $::env(CHECK_REPORT_DIR)
} else {
  set report_dir $::env(OUT_DIR)/reports
}
file mkdir $report_dir
set records [lsort -real -decreasing -index 0 $records]
set pin_count [llength $records]
set over_count 0
set judged_count 0
foreach class $judged {
  incr over_count [dict get $over $class]
  incr judged_count [dict get $totals $class]
}
set worst_slew 0.0
set worst_pin none
foreach record $records {
  if {[lindex $record 2] in $judged} {
    lassign $record worst_slew worst_pin
    break
  }
}

set file [open $report_dir/clock_slew_$mode.txt w]
puts $file "Clock pin slew at TT, mode $mode"
puts $file ""
puts $file "Database     $database"
puts $file "Parasitics   $spef"
puts $file "Constraints  $sdc"
puts $file "Libraries    [llength $typical_libs] typical, [llength $macro_libs] macro"
puts $file [format "Target       %.1f ps at the pins of %s" $target [join $judged ", "]]
puts $file ""
puts $file [format "%-10s %8s %8s %10s" Pins Count Over "Worst ps"]
foreach class {port tree register macro other} {
  puts $file [format "%-10s %8d %8d %10.1f" $class [dict get $totals $class] [dict get $over $class] [dict get $worst $class]]
}
puts $file [format "%-10s %8d %8d %10.1f" judged $judged_count $over_count $worst_slew]
puts $file ""
puts $file [format "%8s  %-9s %-44s %-34s %s" "Slew ps" Class Pin Driver Net]
foreach record [lrange $records 0 [expr {max(29, min($over_count, 100) - 1)}]] {
  lassign $record slew name class driver net
  puts $file [format "%8.1f  %-9s %-44s %-34s %s" $slew $class $name $driver $net]
}
close $file

set file [open $report_dir/clock_slew_${mode}_pins.txt w]
foreach record $records {
  lassign $record slew name class driver net
  puts $file [format "%.2f %s %s %s %s" $slew $class $name [expr {$driver eq "" ? "-" : $driver}] $net]
}
close $file

set summary [format "%d of %d clock sink pins over %.1f ps at TT in mode %s, worst %.1f ps at %s (%d clock pins in all)" \
  $over_count $judged_count $target $mode $worst_slew $worst_pin $pin_count]
if {$over_count} {
  puts "clock slew check: FAIL $summary"
  exit 1
}
puts "clock slew check: PASS $summary"
