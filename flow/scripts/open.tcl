# Common start of every OpenROAD stage

source $::env(TECH_DIR)/tech.tcl
foreach settings [lsort [glob $::env(FLOW_DIR)/settings/*.tcl]] {
  source $settings
}
set_thread_count $::env(THREADS)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# Physical views or the previous checkpoint
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Timing views, one corner each for setup and hold
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}

if {[info exists input_netlist]} {
  read_verilog $input_netlist
  link_design $synth_top
}

foreach pattern $dont_use {
  set_dont_use [get_lib_cells -quiet $pattern]
}

# Strict object queries
# An SDC query that matches nothing only warns in OpenSTA. We make it an
# error while the constraints are read, so a stale name stops the flow.
proc read_constraints {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list NAME $command] {
      set found [loose_NAME {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "NAME $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "constraints $file: $message"
  }

  # Clock slew target of the flow, tighter than the library's
  set_max_transition -clock_path $::clock_max_slew [all_clocks]

  # Fanout limit of the flow's repairs (not a sign-off constraint). Without
  # one, the placer's timing repair left data nets of up to 132 loads, and
  # three of 47 to 96 loads read up to 366 ps of slew after extraction
  # against the 320 ps limit in run -7, where the global-route estimate that
  # the route stage repairs on had read them inside it.
  set_max_fanout $::flow_max_fanout [current_design]
}

# Loads per data net in every repair
set flow_max_fanout 32

# Timing setup checks
# Unconstrained endpoints, unclocked registers and loops stop the flow.
proc check_constraints {stage} {
  global report_dir
  set report $report_dir/${stage}_check_setup.txt
  set file [open $report w]
  set lines [split [string trim [capture_output {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}]] "\n"]
  puts $file [join $lines "\n"]
  close $file
  set problems [lsearch -all -inline -not -regexp $lines {^\s*$}]
  if {[llength $problems]} {
    error "check_setup at $stage reports [llength $problems] lines, see $report"
  }
}

proc capture_output {script} {
  set file [file tempfile name]
  close $file
  sta::redirect_file_begin $name
  set failed [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  set file [open $name]
  set text [read $file]
  close $file
  file delete $name
  if {$failed} {
    error $message
  }
  return $text
}
