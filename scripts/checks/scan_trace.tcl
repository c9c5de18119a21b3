# Scan chains of a database, traced from scan_in to scan_out, and its netlist

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
write_verilog $::env(CHECK_NETLIST)

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Buffers and inverters that a chain may pass through after repair
proc pass_through {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  }
  if {[regexp {^INV} $name]} {
    return 1
  }
  return -1
}

# Everything a chain net reaches: scan inputs, scan output ports, and those
# beyond buffers and inverters, each with the inversions on the way. Hold
# repair strings buffers on short scan links: run -11 has nine on one link
# of chain 3, where a limit of eight cells reported the chain as broken.
proc reach {net inversions depth} {
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
      continue
    }
    set inverting [pass_through $inst]
    if {$inverting < 0} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[reach [$output getNet] [expr {$inversions + $inverting}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
puts "RESULT scan_flops $scan_flops"

set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "RESULT unstitched_$chain scan_in\[$chain\] has no net"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set problem ""
  set seen [dict create]
  while {1} {
    set found [reach $net 0 0]
    if {[llength $found] != 1} {
      set names [lmap item $found {expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]}}]
      set problem "after $length flops the chain reaches [llength $found] scan inputs or ports: [lrange $names 0 3]"
      break
    }
    lassign [lindex $found 0] kind target path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set problem "the chain ends on port $target"
        break
      }
      # The port's net must carry the chain alone
      set port_net [[$block findBTerm $target] getNet]
      set sinks [lmap iterm [$port_net getITerms] {
        expr {[$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
      }]
      set ports [lmap other [$port_net getBTerms] {$other getName}]
      if {[llength $sinks] || [llength $ports] > 1} {
        puts "RESULT crowded_$chain net [$port_net getName] of $target also reaches [llength $sinks] cell inputs ([lindex $sinks 0]) and ports $ports"
      }
      break
    }
    if {[dict exists $seen [$target getName]]} {
      set problem "the chain loops at [$target getName]"
      break
    }
    dict set seen [$target getName] 1
    if {$length == 0} {
      puts "RESULT first_$chain [$target getName]"
    }
    incr length
    # QN inverts the shifted bit
    incr inversions
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[$target getName] drives nothing"
      break
    }
  }
  if {$problem ne ""} {
    puts "RESULT unstitched_$chain $problem"
    continue
  }
  incr chained $length
  puts "RESULT chain_$chain $length [expr {$inversions % 2}]"
}
puts "RESULT chained_flops $chained"
