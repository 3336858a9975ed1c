source [file join [file dirname [info script]] common.tcl]
load_stage $results/4_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS AND FANOUT TREES
# High-fanout nets (scan enable, the core's synchronous reset, clock gate enables) get buffer trees by gain
# before the placer sees them. Without them its timing-driven repair strung the scan enable through 70
# buffers in a chain (2.8 ns).
buffer_ports -inputs -outputs
repair_design -pre_placement -buffer_gain 4.0

# STAGING READ REGISTERS
# Each staging bank's read data is registered beside its pin edge, so the 240 ps macro read keeps a short
# wire and the long wire to the crossbar has a cycle of its own. The registers are held there through global
# placement and freed for legalization and repair.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  foreach iterm [$inst getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![string match SDFH* [[$flop getMaster] getName]] || [[$load getMTerm] getName] ne "D"} continue
      set width [[$flop getMaster] getWidth]
      set x [expr {$pins_east ? [$box xMax] + [um 2.5] : [$box xMin] - [um 2.5] - $width}]
      set row [expr {($pin_y - [[$block getCoreArea] yMin]) / [um 0.27]}]
      $flop setLocation $x [expr {[[$block getCoreArea] yMin] + $row * [um 0.27]}]
      $flop setPlacementStatus FIRM
      lappend held $flop
    }
  }
}
puts "Place: [llength $held] staging read registers held beside their banks' pins"

# GLOBAL PLACEMENT
set density [expr {$::env(CORE_UTILIZATION) / 100.0 + 0.15}]
global_placement -timing_driven -routability_driven -density $density
foreach flop $held { $flop setPlacementStatus PLACED }

# BANK SELECT FENCE
# The bank select is kept whole for the change order, which adds about 80 gates and three flops to it. The
# placer puts it beside the schedule builder, whose pick loop reads its reservation, and the fence is drawn
# around that spot with four fifths of its area left free for the change. A fence given to the global placer
# itself made it diverge (GPL-0305).
proc centroid {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
    incr count
  }
  if {$count == 0} { error "no instance matches $pattern" }
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}] $count]
}
lassign [centroid u_bank_select/*] select_x select_y members
lassign [centroid u_sched.*] sched_x sched_y
set core [$block getCoreArea]
set fence_width 10.8
set fence_height 5.4
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set fence_x [expr {$core_left + round(($select_x - $fence_width / 2 - $core_left) / 0.054) * 0.054}]
set fence_y [expr {$core_bottom + round(($select_y - $fence_height / 2 - $core_bottom) / 0.27) * 0.27}]
set fence_x [expr {min(max($fence_x, $core_left), [$core xMax] / double($dbu) - $fence_width)}]
set fence_y [expr {min(max($fence_y, $core_bottom), [$core yMax] / double($dbu) - $fence_height)}]
set region [odb::dbRegion_create $block bank_select]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um $fence_x] [um $fence_y] [um [expr {$fence_x + $fence_width}]] [um [expr {$fence_y + $fence_height}]]
set group [odb::dbGroup_create $region bank_select]
foreach inst [$block getInsts] {
  if {[string match u_bank_select/* [$inst getName]]} { $group addInst $inst }
}
puts [format "Place: %d bank select cells fenced at (%.2f, %.2f) %.2f x %.2f um, %.1f um from the schedule builder's centre" \
  $members $fence_x $fence_y $fence_width $fence_height [expr {hypot($sched_x - $select_x, $sched_y - $select_y)}]]

# SCAN CHAINS
# Chains are stitched by location after global placement. A chain holds the flops of one clock, so each
# clock gets chains in proportion to its flops. The synchronizers have no scan twin and stay out.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} { error "no clock port found behind [$inst getName]" }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

set chain_count $::env(SCAN_CHAINS)
set total 0
dict for {clock members} $flops { incr total [llength $members] }
set chains {}
set assigned 0
set clocks [lsort [dict keys $flops]]
foreach clock $clocks {
  set members [dict get $flops $clock]
  if {$clock eq [lindex $clocks end]} {
    set share [expr {$chain_count - $assigned}]
  } else {
    set share [expr {max(1, round($chain_count * [llength $members] / double($total)))}]
  }
  incr assigned $share

  # Slices across the block, each walked in a serpentine of 10.8 um bands
  set ordered [lsort -integer -index 0 $members]
  set size [expr {int(ceil([llength $ordered] / double($share)))}]
  for {set slice 0} {$slice < $share} {incr slice} {
    set part [lrange $ordered [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
    set keyed {}
    foreach member $part {
      lassign $member x y inst
      set band [expr {$y / [um 10.8]}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $key $inst]
    }
    set walk [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    lappend chains [list $clock $walk]
  }
}
if {[llength $chains] != $chain_count} { error "built [llength $chains] chains, expected $chain_count" }

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

# PORT BUFFERS OF THE CHAINS
# The ports were buffered before the chains existed, so each chain gets its own buffer beside each of its two
# ports: the scan input port drives only that buffer, and the scan output port is driven only by one. They are
# not marked dont-touch, since repair then fails on a net that one of them loads (RSZ-3006); repair resizes
# them and may add buffers behind them, and sign-off checks that each port still meets a buffer.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {bterm name} {
  global block port_buffer_master
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} { error "port [$bterm getName] has no pin" }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set index 0
foreach chain $chains {
  lassign $chain clock walk
  set scan_in [port_net "scan_in\[$index\]"]
  set port_in [$scan_in getNet]
  if {$port_in eq "NULL"} {
    set port_in [odb::dbNet_create $block scan_in_port_$index]
    $scan_in connect $port_in
  }
  set buffer [port_buffer $scan_in scan_in_buffer_$index]
  [$buffer findITerm A] connect $port_in
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $previous
  foreach inst $walk {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${index}_[$inst getId]]
      $output connect $previous
    }
  }

  # The RTL ties the scan output low, so the tie loses it and goes if it has no other load
  set scan_out [port_net "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  set buffer [port_buffer $scan_out scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  set port_out [odb::dbNet_create $block scan_out_port_$index]
  [$buffer findITerm Y] connect $port_out
  $scan_out connect $port_out
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  puts [format "Scan chain %2d: %-8s %4d flops" $index $clock [llength $walk]]
  incr index
}

# Every scan port meets exactly one buffer
foreach name [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set iterms [[[$block findBTerm $name] getNet] getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    error "scan port $name meets [llength $iterms] pins, not one buffer"
  }
}

# Every scan input left without a chain would float
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] has no scan input"
  }
}
# Port buffers, fanout trees and the placer's repair buffers get their supplies
global_connect
write_db $results/5_1_global.odb

