# One trunk for clock gates and registers
# The tree builder puts every clock gate on a tree of its own beside the
# register tree and pads both with delay buffers, so launch and capture share
# only the clock port and some 400 ps of latency carries the OCV derate on
# both sides (runs/route.rst). We take out the gates' tree and the delay
# buffers at the register tree's root, and hang the gates on nearby register
# tree nets through small tap buffers, each net picked so that the gated
# branch ends about level with the register leaves. The gated branches below
# the gates stay as built.

proc trunk_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"
                && [string match BUF* [$master getName]]}]
}

proc trunk_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc trunk_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc trunk_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc trunk_arrival {iterm} {
  set arrival [get_property [trunk_pin $iterm] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "cts_trunk: no clock arrival at [[$iterm getInst] getName]"
  }
  return $arrival
}

# Sinks below a net through buffers: register clock pins and gate clock pins
proc trunk_walk {net buffers_var registers_var gates_var} {
  upvar $buffers_var buffers $registers_var registers $gates_var gates
  foreach iterm [trunk_loads $net] {
    set inst [$iterm getInst]
    if {[trunk_is_buffer $inst]} {
      lappend buffers $inst
      trunk_walk [[$inst findITerm Y] getNet] buffers registers gates
    } elseif {[trunk_is_gate $inst]} {
      lappend gates $iterm
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
}

# Mean arrival at the register clock pins below a net
proc trunk_mean_leaf {net} {
  set buffers {}
  set registers {}
  set gates {}
  trunk_walk $net buffers registers gates
  if {![llength $registers]} {
    return ""
  }
  set sum 0.0
  foreach iterm $registers {
    set sum [expr {$sum + [trunk_arrival $iterm]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Buffer out of a net: its loads move to the input net
proc trunk_remove_buffer {block inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [trunk_loads $output] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

proc trunk_build {block port_name report} {
  global trunk_local_radius trunk_distance_weight trunk_max_fanout trunk_tap_buffer trunk_tap_delay trunk_tap_size trunk_tap_radius trunk_tap_late_limit
  global trunk_tap_early_limit trunk_tap_delay_rounds trunk_tap_climb_registers
  set distance_weight $trunk_distance_weight
  set max_fanout $trunk_max_fanout
  set tap_buffer $trunk_tap_buffer
  set tap_delay $trunk_tap_delay
  set tap_size $trunk_tap_size
  set tap_radius $trunk_tap_radius
  set tap_late_limit $trunk_tap_late_limit
  set local_radius $trunk_local_radius
  set root [[$block findBTerm $port_name] getNet]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement

  # Tree as built
  set buffers {}
  set registers {}
  set gates {}
  trunk_walk $root buffers registers gates
  if {![llength $gates] || ![llength $registers]} {
    puts "cts_trunk: $port_name has [llength $gates] gates and [llength $registers] registers, left as built"
    return
  }

  # Latency below each gate, from its clock pin to its registers
  set below [dict create]
  foreach iterm $gates {
    set inst [$iterm getInst]
    set mean [trunk_mean_leaf [[$inst findITerm GCLK] getNet]]
    if {$mean eq ""} {
      error "cts_trunk: gate [$inst getName] drives no register"
    }
    dict set below [$inst getName] [expr {$mean - [trunk_arrival $iterm]}]
  }

  # Buffers that reach registers stay, the gates' own buffers go
  set register_buffers [dict create]
  foreach iterm $registers {
    set net [$iterm getNet]
    while {$net ne $root} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "" || [dict exists $register_buffers [$driver getName]]} break
      dict set register_buffers [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  foreach iterm $gates {
    $iterm disconnect
  }
  set removed 0
  foreach inst [lreverse $buffers] {
    if {![dict exists $register_buffers [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }

  # Delay buffers at the register tree's root
  # They only matched the register leaves to the gates' own tree.
  set delays 0
  foreach name [dict keys $register_buffers] {
    set inst [$block findInst $name]
    if {[string match delaybuf_* $name] && [llength [trunk_loads [[$inst findITerm Y] getNet]]] == 1} {
      trunk_remove_buffer $block $inst
      incr delays
    }
  }
  puts "cts_trunk: $port_name: [llength $gates] gates off their own tree, $removed of its buffers and $delays delay buffers removed"

  # Register tree latencies
  estimate_parasitics -placement
  set target [trunk_mean_leaf $root]
  set candidates {}
  foreach name [dict keys $register_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [$inst findITerm Y]
    set points {}
    foreach iterm [[$output getNet] getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y]
    }
    lappend candidates [list [$output getNet] [trunk_arrival $output] $points]
  }
  set points {}
  foreach iterm [$root getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y]
  }
  lappend candidates [list $root [trunk_arrival [lindex [trunk_loads $root] 0]] $points]

  # Taps
  # Each gate wants the register tree net that brings its branch level with
  # the register leaves, traded against the distance to that net's pins.
  # Gates that want the same net and lie close together share one tap buffer
  # placed among them, so a tree net gains one load per group.
  set order {}
  foreach iterm $gates {
    set inst [$iterm getInst]
    lappend order [list $iterm [expr {$target - [dict get $below [$inst getName]]}]]
  }
  set added [dict create]
  set groups 0
  foreach item [lsort -real -index 1 $order] {
    lassign $item iterm wanted
    set inst [$iterm getInst]
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival points
      set loads [expr {[llength [trunk_loads $net]] + ([dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0)}]
      if {$loads >= $max_fanout} continue
      set distance ""
      foreach point $points {
        lassign $point x y
        set here [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        if {$distance eq "" || $here < $distance} {
          set distance $here
        }
      }
      # Nets beyond the local radius are only a fallback, since their long
      # tap wires slow the whole net and the register branches below it.
      set cost [expr {abs($arrival + $tap_delay - $wanted) + $distance_weight * $distance
                      + ($distance > $local_radius ? 1000.0 + $distance : 0.0)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "cts_trunk: no register tree net under $max_fanout loads for [$inst getName]"
    }
    set group ""
    for {set index 0} {$index < $groups} {incr index} {
      if {$group_net($index) ne $best || [llength $group_gates($index)] >= $tap_size} continue
      set count [llength $group_gates($index)]
      set distance [expr {(abs($group_x($index) / $count - $gate_x) + abs($group_y($index) / $count - $gate_y)) / double($dbu)}]
      if {$distance <= $tap_radius} {
        set group $index
        break
      }
    }
    if {$group eq ""} {
      set group $groups
      incr groups
      set group_net($group) $best
      set group_gates($group) {}
      set group_x($group) 0.0
      set group_y($group) 0.0
      dict incr added [$best getName]
    }
    lappend group_gates($group) $iterm
    set group_x($group) [expr {$group_x($group) + $gate_x}]
    set group_y($group) [expr {$group_y($group) + $gate_y}]
  }

  set tap_master [[ord::get_db] findMaster $tap_buffer]
  set taps {}
  for {set index 0} {$index < $groups} {incr index} {
    set name trunk_tap_${port_name}_$index
    set tap [odb::dbInst_create $block $tap_master $name]
    set net [odb::dbNet_create $block trunk_tapnet_${port_name}_$index]
    $net setSigType CLOCK
    [$tap findITerm A] connect $group_net($index)
    [$tap findITerm Y] connect $net
    foreach iterm $group_gates($index) {
      $iterm connect $net
    }
    set count [llength $group_gates($index)]
    $tap setLocation [expr {int($group_x($index) / $count)}] [expr {int($group_y($index) / $count)}]
    $tap setPlacementStatus PLACED
    lappend taps $tap
  }
  puts "cts_trunk: $port_name: [llength $gates] gates on $groups taps"

  # Late taps higher up the trunk
  # A large gate's own branch is deep, and the nets within its local radius
  # come too late for it. A tap whose gated branches end more than the late
  # limit after the register leaves moves up the trunk to the ancestor net
  # that brings them nearest to the leaves, counting each level as the
  # difference of the two nets' arrivals. Taps with at least
  # trunk_tap_climb_registers registers below them may climb several levels,
  # the others one level: the small gates of the length table, up to 180 ps
  # late, would otherwise hang long tap wires on the top nets and slow every
  # branch below them (register leaves 506 ps in place of 365 ps in a trial
  # on run -15's placement). Moves obey the fanout limit: run -15's tree had
  # 18 taps moved onto one level-3 net regardless (22 loads), and every
  # register leaf below it came 30 to 40 ps late. Taps with the most
  # registers below them move first (runs/functional.rst).
  estimate_parasitics -placement
  set late {}
  foreach tap $taps {
    set offsets {}
    set count 0
    foreach iterm [trunk_loads [[$tap findITerm Y] getNet]] {
      set inst [$iterm getInst]
      set gated [[$inst findITerm GCLK] getNet]
      set buffers {}
      set registers {}
      set gates {}
      trunk_walk $gated buffers registers gates
      incr count [llength $registers]
      lappend offsets [expr {[trunk_mean_leaf $gated] - $target}]
    }
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$offset < $tap_late_limit} continue
    # Arrival at each ancestor net, from the tap's net up to the port
    set chain {}
    set net [[$tap findITerm A] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        lappend chain [list $net [trunk_arrival [lindex [trunk_loads $net] 0]]]
        break
      }
      lappend chain [list $net [trunk_arrival $driver]]
      if {$net eq $root || ![trunk_is_buffer [$driver getInst]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend late [list $tap $count $offset $chain]
  }
  set moved 0
  set levels 0
  set full 0
  foreach item [lsort -integer -decreasing -index 1 $late] {
    lassign $item tap count offset chain
    lassign [lindex $chain 0] here here_arrival
    set best ""
    set best_offset $offset
    set index 0
    set reach [expr {$count >= $trunk_tap_climb_registers ? [llength $chain] : 1}]
    foreach link [lrange $chain 1 $reach] {
      incr index
      lassign $link net arrival
      set after [expr {$offset - ($here_arrival - $arrival)}]
      if {abs($after) >= abs($best_offset)} continue
      if {[llength [trunk_loads $net]] >= $max_fanout} {
        incr full
        continue
      }
      set best $net
      set best_offset $after
      set best_index $index
    }
    if {$best eq ""} {
      puts [format "cts_trunk: %s: %d registers %+.1f ps late, stays on %s (%d loads)" [$tap getName] $count $offset [$here getName] [llength [trunk_loads $here]]]
      continue
    }
    puts [format "cts_trunk: %s: %d registers %+.1f ps late, up to %s" [$tap getName] $count $offset [$best getName]]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $best
    incr moved
    incr levels $best_index
  }
  puts "cts_trunk: $port_name: [llength $late] late taps, $moved moved up the trunk by $levels levels, $full nets passed over at the fanout limit"

  # Early taps behind delay buffers
  # Tree levels lie some 45 ps apart, so a tap can end its gated branches well
  # before the register leaves. On run -11's first tree the worst setup path
  # after the tree launched behind one gate of the correlator 19 ps after the
  # leaves and captured behind another 36 ps before them. A tap whose gated
  # branches end more than the early limit before the leaves gets one more
  # tap buffer in front of it, for up to trunk_tap_delay_rounds rounds.
  set delayed 0
  for {set round 0} {$round < $trunk_tap_delay_rounds} {incr round} {
    estimate_parasitics -placement
    # The taps load the tree, so the leaves are measured again
    set leaves [trunk_mean_leaf $root]
    set early {}
    foreach tap $taps {
      set offsets {}
      foreach iterm [trunk_loads [[$tap findITerm Y] getNet]] {
        set inst [$iterm getInst]
        lappend offsets [expr {[trunk_mean_leaf [[$inst findITerm GCLK] getNet]] - $leaves}]
      }
      if {[tcl::mathop::+ {*}$offsets] / [llength $offsets] <= -$trunk_tap_early_limit} {
        lappend early $tap
      }
    }
    if {![llength $early]} break
    foreach tap $early {
      set name trunk_tap_${port_name}_delay_$delayed
      set buffer [odb::dbInst_create $block $tap_master $name]
      set net [odb::dbNet_create $block trunk_tapnet_${port_name}_delay_$delayed]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$tap findITerm A] getNet]
      [$buffer findITerm Y] connect $net
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      lassign [$tap getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr delayed
    }
  }
  puts "cts_trunk: $port_name: $delayed delay buffers in front of early taps"

  # Gated branches against the register leaves
  estimate_parasitics -placement
  set target [trunk_mean_leaf $root]
  set worst_early 0.0
  set worst_late 0.0
  set file [open $report w]
  puts $file [format "# %s: register leaves at %.1f ps\n# gate, latency below it, wanted and actual arrival at its clock pin, net, branch against the register leaves (ps)" $port_name $target]
  foreach item $order {
    lassign $item iterm wanted
    set inst [$iterm getInst]
    set net [$iterm getNet]
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set net [[[$pin getInst] findITerm A] getNet]
      }
    }
    set arrival [trunk_arrival [$inst findITerm CLK]]
    set offset [expr {[trunk_mean_leaf [[$inst findITerm GCLK] getNet]] - $target}]
    set worst_early [expr {min($worst_early, $offset)}]
    set worst_late [expr {max($worst_late, $offset)}]
    puts $file [format "%s %.1f %.1f %.1f %s %+.1f" [$inst getName] [dict get $below [$inst getName]] $wanted $arrival [$net getName] $offset]
  }
  close $file
  puts [format "cts_trunk: %s: register leaves at %.1f ps, gated branches %+.1f to %+.1f ps around them" \
    $port_name $target $worst_early $worst_late]
}
