# fsync scan insertion: every flop but the reset synchronizers becomes a scan flop

set input_netlist $::env(SYNTH_NETLIST)
source $::env(FLOW_DIR)/scripts/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# ABC buffers
# ABC leaves several thousand BUFx2 behind. Repair sizes and buffers the nets
# again with placement in view, so they are taken out here.
remove_buffers
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Flop swap
# DFFHQNx1..3 and SDFHx1..3 share CLK, D and QN, so each flop is replaced in
# place.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    if {[string match DFF* $name] && ![string match DFFASRHQNx1* $name]} {
      error "flop [$inst getName] of $name has no scan twin"
    }
    if {[string match DFFASRHQNx1* $name]} {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set inst_name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gate test enables
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne $scan_enable} {
    $pin disconnect
    $pin connect $scan_enable
  }
  incr gates
}

# Provisional chains
# Until placement the chains follow the instance names, which keeps each
# register's bits together. The placement stage stitches them again by location.
source $::env(FLOW_DIR)/scripts/scan_chains.tcl
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [scan_flops $block]]
set chains [assign_chains $flops]
set chains [stitch_chains $block $chains]
write_chain_report $report_dir/scan_chains_provisional.txt $chains

set file [open $report_dir/scan.txt w]
puts $file "scan flops: $swapped"
puts $file "reset synchronizer flops kept: $kept"
puts $file "clock gates on scan_en: $gates"
close $file
puts "scan: $swapped flops swapped, $kept synchronizer flops kept, $gates clock gates on scan_en"

write_db $out_dir/2_scan.odb
