# Scan chain helpers shared by the scan and placement stages

set scan_chains 16
# The last chain carries the ctrl_clk flops, the others the clk flops.
set ctrl_chain 15

# Clock port behind a flop, through clock gates and clock buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Split each domain's flops into balanced chains, in the order given
proc assign_chains {flops} {
  global scan_chains ctrl_chain
  set core {}
  set ctrl {}
  foreach inst $flops {
    switch -- [clock_port $inst] {
      clk { lappend core $inst }
      ctrl_clk { lappend ctrl $inst }
      default { error "scan flop [$inst getName] is clocked by neither clk nor ctrl_clk" }
    }
  }
  set chains [dict create $ctrl_chain $ctrl]
  set core_chains [expr {$scan_chains - 1}]
  set count [llength $core]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [lrange $core $first $last]
  }
  return $chains
}

# Whether a flop's clock comes through a clock gate (ICG), through clock
# buffers and inverters
proc is_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Chain ends
# The first flop of a chain captures scan_in and the last launches scan_out,
# so both are port registers, whose clock sign-off holds within 50 ps of that
# clock's mean over all port registers. Gated branches of the clock trunk end
# up to tens of ps from the register leaves: on the tree database of run -10,
# the 20 gated chain ends lay from 34.1 ps before to 58.2 ps after the mean
# of clk's 141 port registers, and the 121 others within 27.1 ps of each
# other (runs/route.rst). Nine of the 15 clk chains hold only gated flops,
# since the chains follow the clock nets. Each end is therefore the flop of
# the same clock without a clock gate that lies nearest to the chain's own
# end, from whichever chain holds it; the two flops trade places, so every
# chain keeps its length. The last flop is no synchronizer's first stage either.
# Where a clock has no such flop, the rule falls back to any flop that is no
# synchronizer (last) or to the chain's own end (first).
proc set_chain_ends {chains} {
  set gated [dict create]
  set domain [dict create]
  dict for {chain flops} $chains {
    foreach inst $flops {
      dict set gated $inst [is_gated $inst]
      dict set domain $inst [clock_port $inst]
    }
  }
  set ends [dict create]
  dict for {chain flops} $chains {
    foreach side {end 0} {
      set flops [dict get $chains $chain]
      if {![llength $flops]} continue
      set own [lindex $flops $side]
      set clock [dict get $domain $own]
      lassign [$own getLocation] x0 y0
      set best ""
      foreach relaxed {0 1} {
        set best_distance ""
        dict for {other members} $chains {
          foreach inst $members {
            if {[dict exists $ends $inst] || [dict get $domain $inst] ne $clock} continue
            if {$side eq "end" && [string match *sync* [$inst getName]]} continue
            if {!$relaxed && [dict get $gated $inst]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$best_distance eq "" || $distance < $best_distance
                || ($distance == $best_distance && $inst eq $own)} {
              set best $inst
              set best_distance $distance
              set best_chain $other
            }
          }
        }
        if {$best ne "" || $side ne "end"} break
      }
      if {$best eq ""} {
        set best $own
        set best_chain $chain
      }
      dict set ends $best 1
      if {$best eq $own} continue
      # The two flops trade places, so every chain keeps its length
      set members [dict get $chains $best_chain]
      lset members [lsearch -exact $members $best] $own
      dict set chains $best_chain $members
      set flops [dict get $chains $chain]
      set index [expr {$side eq "end" ? [llength $flops] - 1 : 0}]
      if {$best_chain eq $chain} {
        set flops $members
      }
      lset flops $index $best
      dict set chains $chain $flops
    }
  }
  return $chains
}

# Connect the chains: scan_in[k], SI to QN along the chain, then the buffer
# that synthesis left on scan_out[k].
proc stitch_chains {block chains} {
  set chains [set_chain_ends $chains]
  foreach inst [scan_flops $block] {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
  }
  remove_loadless_buffers $block
  dict for {chain flops} $chains {
    if {![llength $flops]} {
      error "scan chain $chain is empty"
    }
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out $block $chain $previous
  }
  return $chains
}

# Buffers left without a load
# Timing-driven placement may have buffered the old SI nets. Once those pins
# are off, such a buffer would keep its input on the scan_in port net, and
# port_net would then give the port a new net while the netlist kept the old
# name on the dead one.
proc remove_loadless_buffers {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads} continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# The port's own net. Buffer removal can leave a tied port on the tie cell's
# net together with other ports or cell inputs (the unused macro data bits), so
# a port that shares its net with any other load gets a new one.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
    set shared 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set shared 1
      }
    }
    if {!$shared} {
      return $net
    }
  }
  if {$net ne "NULL"} {
    $bterm disconnect
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]]} {
    set net [odb::dbNet_create $block ${name}_port]
  }
  $bterm connect $net
  return $net
}

# scan_out[k] gets its own buffer from the chain's last QN. A buffer that is
# already there is reused, any other driver (the tie cell) is taken off.
proc connect_scan_out {block chain net} {
  global port_buffer
  set out_net [port_net $block "scan_out\[$chain\]"]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    } else {
      $iterm disconnect
    }
  }
  if {$buffer eq ""} {
    set master [[ord::get_db] findMaster $port_buffer]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

proc write_chain_report {file_name chains} {
  set file [open $file_name w]
  dict for {chain flops} $chains {
    set domain [expr {[llength $flops] ? [clock_port [lindex $flops 0]] : "none"}]
    set names {- -}
    if {[llength $flops]} {
      set names [lmap inst [list [lindex $flops 0] [lindex $flops end]] {
        format "%s%s" [$inst getName] [expr {[is_gated $inst] ? " (gated)" : ""}]
      }]
    }
    puts $file [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain $domain [llength $flops] {*}$names]
  }
  close $file
}
