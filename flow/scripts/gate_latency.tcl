# Clock latency of the clock gates before the tree exists
#
# Once the tree is built, a clock gate's clock pin sits upstream of its
# registers by the latency below the gate, so its enable path has that much
# less time than a path between registers. With ideal clocks the placement
# stages saw none of it: on run -11's first tree the worst setup path after
# the tree was the enable of an estimator slot gate, 86.4 ps below the
# placement's slack. Each gate's clock pin therefore gets a negative ideal
# latency of the latency expected below it, and every register an explicit
# zero, so that only the gating checks move. The expected latency
# follows the gate's fanout: place_gate_latency holds a and b of
# a + b ln(fanout) in ps, fitted to the 183 gates of that tree (rms 5.8 ps).

proc set_gate_latency {block} {
  global place_gate_latency
  lassign $place_gate_latency base per_log
  # Registers first, since a latency on a gate's clock pin would otherwise
  # reach the registers behind it, through any buffer on the gated net
  set_clock_latency 0 [all_registers -clock_pins]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {![llength $loads]} continue
    set below [expr {$base + $per_log * log([llength $loads])}]
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {![llength $pin]} {
      error "set_gate_latency: no timing pin for [$inst getName]/CLK"
    }
    set_clock_latency [expr {-$below}] $pin
    incr gates
  }
  puts "set_gate_latency: $gates clock gates ahead of their registers"
  return $gates
}
