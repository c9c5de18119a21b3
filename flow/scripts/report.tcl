# Stage report: slack, area, cell counts and the worst paths

proc write_stage_report {stage} {
  global report_dir block
  set dbu [$block getDbUnitsPerMicron]

  # Cell counts
  set cells 0
  set physical 0
  set slvt 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr physical
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set file [open $report_dir/${stage}_summary.txt w]
  foreach corner {slow fast} {
    puts $file [format "%-28s %10.1f ps" setup_wns_$corner [worst_slack max -corner $corner]]
  }
  foreach clock {clk ctrl_clk} {
    puts $file [format "%-28s %10.1f ps" setup_wns_${clock}_slow [worst_slack max -corner slow -to [get_clocks $clock]]]
  }
  puts $file [format "%-28s %10.1f ps" setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  foreach corner {slow fast} {
    puts $file [format "%-28s %10.1f ps" hold_wns_$corner [worst_slack min -corner $corner]]
  }
  puts $file [format "%-28s %10.1f ps" hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  puts $file [format "%-28s %10d" cells $cells]
  puts $file [format "%-28s %10d" buffers $buffers]
  puts $file [format "%-28s %10d" slvt_cells $slvt]
  puts $file [format "%-28s %10.1f %%" slvt_share [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $file [format "%-28s %10d" tap_fill_cells $physical]
  puts $file [format "%-28s %10.1f um2" cell_area $cell_area]
  puts $file [format "%-28s %10.1f um2" macro_area $macro_area]
  puts $file [format "%-28s %10.1f um2" core_area $core_area]
  puts $file [format "%-28s %10.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $file

  set file [open $report_dir/${stage}_paths.txt w]
  close $file
  sta::redirect_file_begin $report_dir/${stage}_paths.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
}

# Worst slack in ps over every path group
proc worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst * 1e12}]
}
