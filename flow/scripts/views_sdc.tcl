# fsync hand-off constraints of one mode, resolved on the final database

source $::env(TECH_DIR)/tech.tcl
set out_dir $::env(OUT_DIR)
set mode $::env(VIEW_MODE)
set corners $::env(VIEW_CORNERS)
set corner_libs {ss slow_libs ff fast_libs tt typical_libs}
set_thread_count $::env(THREADS)
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

read_db $out_dir/8_final.odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [set [dict get $corner_libs $corner]] $macro_libs] {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $out_dir/8_final.spef
}

# Project constraints
# With every corner loaded, each port budget refers to the register nearest
# the mean clock arrival at all of them at once, so one file serves every corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
file mkdir $out_dir/views
write_sdc -no_timestamp -digits 4 $out_dir/views/fsync_$mode.sdc

# Worst slacks for the read-back
proc worst_slack {side corner} {
  set worst INF
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    if {$worst eq "INF" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  if {$worst eq "INF"} {
    return INF
  }
  return [format %.3f [expr {$worst * 1e12}]]
}
file mkdir $out_dir/reports
set file [open $out_dir/reports/views_${mode}_timing.txt w]
foreach corner $corners {
  puts $file "$corner setup [worst_slack max $corner]"
  puts $file "$corner hold [worst_slack min $corner]"
}
close $file
