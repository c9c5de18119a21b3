# Scan chain ends chosen again on the built tree
#
# The first flop of a scan chain captures scan_in and the last launches
# scan_out, so both are port registers, and sign-off holds their clock within
# 50 ps of the mean of their clock's port registers. The placement stage
# stitches the chains before there is a tree, and takes ungated flops for
# the ends (scan_chains.tcl). On the tree of run -11's placement, ungated
# leaves still lay from 29 ps before to 42.5 ps after the mean, and the
# worst were chain ends. So once the tree is built, a chain end further from
# the mean than cts_chain_end_skew at the slow corner gives its place to the
# ungated flop of the same clock within cts_chain_end_radius whose clock
# arrives nearest to the mean; where none there is within the skew, the
# search widens to two and then four times the radius. The two flops trade
# places, so every chain keeps its length, and only scan inputs and the scan
# port buffers' inputs are connected again. Needs scan_chains.tcl and
# port_registers.tcl.

proc chain_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan input pins that a net reaches through buffers
proc chain_scan_loads {net} {
  set found {}
  set todo [list $net]
  for {set depth 0} {$depth < 16 && [llength $todo]} {incr depth} {
    set next {}
    foreach current $todo {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend found $iterm
        } elseif {[chain_is_buffer $inst]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set todo $next
  }
  return $found
}

# First flop of a chain: its SI pin and the flop, reached from scan_in
proc chain_first {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [chain_scan_loads $net]
  if {[llength $loads] != 1} {
    error "chain_ends: scan_in\[$chain\] reaches [llength $loads] scan inputs"
  }
  set pin [lindex $loads 0]
  return [list $pin [$pin getInst]]
}

# Last flop of a chain: the input pin of the buffer nearest to it on the way
# to scan_out, and the flop
proc chain_last {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set input ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "chain_ends: no driver on the way back from scan_out\[$chain\]"
    }
    if {![chain_is_buffer $driver]} {
      if {$input eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
        error "chain_ends: scan_out\[$chain\] is driven by [$driver getName] without a buffer after a scan flop"
      }
      return [list $input $driver]
    }
    set input [$driver findITerm A]
    set net [$input getNet]
  }
  error "chain_ends: too many buffers before scan_out\[$chain\]"
}

proc chain_clock_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {![llength $pin]} {
    error "chain_ends: no timing pin for [$inst getName]/CLK"
  }
  return [get_property $pin arrival_max_rise]
}

proc chain_reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The scan input that follows a flop in its chain
proc chain_next {flop} {
  set loads [chain_scan_loads [[$flop findITerm QN] getNet]]
  if {[llength $loads] != 1} {
    error "chain_ends: [$flop getName] reaches [llength $loads] scan inputs"
  }
  return [lindex $loads 0]
}

# End flop E of a chain and flop F elsewhere trade places. For the last end,
# pin is the input of the buffer on the way to scan_out; for the first, E's
# own scan input.
proc chain_swap {side pin flop best} {
  set best_in [[$best findITerm SI] getNet]
  set flop_in [[$flop findITerm SI] getNet]
  set best_next [chain_next $best]
  set flop_qn [[$flop findITerm QN] getNet]
  set best_qn [[$best findITerm QN] getNet]
  if {$side eq "last"} {
    if {[$best_next getInst] eq $flop} {
      # ... P -> F -> E -> out becomes ... P -> E -> F -> out
      chain_reconnect [$flop findITerm SI] $best_in
      chain_reconnect [$best findITerm SI] $flop_qn
    } else {
      # ... X -> E -> out and ... P -> F -> S become ... X -> F -> out and ... P -> E -> S
      chain_reconnect $best_next $flop_qn
      chain_reconnect [$flop findITerm SI] $best_in
      chain_reconnect [$best findITerm SI] $flop_in
    }
    chain_reconnect $pin $best_qn
  } else {
    set flop_next [chain_next $flop]
    if {[$flop_next getInst] eq $best} {
      # scan_in -> E -> F -> S becomes scan_in -> F -> E -> S
      chain_reconnect $best_next $flop_qn
      chain_reconnect [$flop findITerm SI] $best_qn
      chain_reconnect [$best findITerm SI] $flop_in
    } else {
      # scan_in -> E -> Y and P -> F -> S become scan_in -> F -> Y and P -> E -> S
      chain_reconnect $flop_next $best_qn
      chain_reconnect $best_next $flop_qn
      chain_reconnect [$flop findITerm SI] $best_in
      chain_reconnect [$best findITerm SI] $flop_in
    }
  }
}

proc rebalance_chain_ends {block report_file} {
  global scan_chains eco_port_registers cts_chain_end_skew cts_chain_end_radius
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {$cts_chain_end_radius * $dbu}]

  set means [dict create]
  foreach {clock inputs outputs} $eco_port_registers {
    set pins [port_registers $clock $inputs $outputs]
    if {![dict size $pins]} {
      error "chain_ends: no port registers of $clock"
    }
    set sum 0.0
    dict for {name pin} $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $clock [expr {$sum / [dict size $pins]}]
  }

  set ends [dict create]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set ends [lindex [chain_first $block $chain] 1] 1
    dict set ends [lindex [chain_last $block $chain] 1] 1
  }
  set flops [scan_flops $block]

  set file [open $report_file w]
  puts $file "# chain, end, flop, its clock arrival against the mean of its clock's port registers at SS (ps), replacement"
  set moved 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach side {first last} {
      lassign [chain_$side $block $chain] pin flop
      set clock [clock_port $flop]
      if {![dict exists $means $clock]} {
        error "chain_ends: chain $chain end [$flop getName] is clocked by $clock, which has no port registers"
      }
      set mean [dict get $means $clock]
      set offset [expr {[chain_clock_arrival $flop] - $mean}]
      set line [format "%2d %-5s %s %+.1f" $chain $side [$flop getName] $offset]
      if {abs($offset) <= $cts_chain_end_skew} {
        puts $file "$line kept"
        continue
      }
      lassign [$flop getLocation] x0 y0
      set best ""
      set best_offset $offset
      foreach scale {1 2 4} {
        foreach candidate $flops {
          if {[dict exists $ends $candidate]} continue
          lassign [$candidate getLocation] x y
          if {abs($x - $x0) + abs($y - $y0) > $scale * $radius} continue
          if {$side eq "last" && [string match *sync* [$candidate getName]]} continue
          if {[clock_port $candidate] ne $clock || [is_gated $candidate]} continue
          set candidate_offset [expr {[chain_clock_arrival $candidate] - $mean}]
          if {abs($candidate_offset) < abs($best_offset)} {
            set best $candidate
            set best_offset $candidate_offset
          }
        }
        if {abs($best_offset) <= $cts_chain_end_skew} break
      }
      if {$best eq ""} {
        puts $file "$line kept, no better ungated flop within [expr {4 * $cts_chain_end_radius}] um"
        continue
      }
      chain_swap $side $pin $flop $best
      dict unset ends $flop
      dict set ends $best 1
      incr moved
      puts $file [format "%s replaced by %s %+.1f" $line [$best getName] $best_offset]
    }
  }
  close $file
  remove_loadless_buffers $block
  return $moved
}
