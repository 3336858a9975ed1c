source [file join [file dirname [info script]] common.tcl]
load_stage $results/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOP SWAP
# Yosys maps every flop to DFFHQN, and SDFH of the same drive and threshold is its scan twin. Both have only
# QN, so the chains invert from stage to stage. The reset synchronizers keep their plain flops and stay out
# of the chains. Scan inputs are connected when the chains are stitched, after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} { error "asynchronous flop $name: no flop may have an asynchronous reset" }
  if {[regexp {^u_\w*reset\w*_sync\.} $name]} {
    if {![string match DFFHQN* $master]} { error "reset synchronizer flop $name is a $master" }
    lappend kept "$name ($master)"
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan twin for $master" }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[regexp {^(SDFH|ICG)} [$master getName]] || [regexp {^u_\w*reset\w*_sync\.} [$inst getName]]} continue
  lappend plain "[$inst getName] ([$master getName])"
}
puts "Scan: $swapped flops swapped to SDFH, [llength $kept] synchronizer flops kept"
foreach entry $kept { puts "  kept $entry" }
if {[llength $plain]} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

global_connect
write_db $results/4_scan.odb
