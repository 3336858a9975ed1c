# CHANGE ORDER 1 ON THE BASE'S FINAL DATABASE
# Adds the patched module's new cells, connects and places them, sweeps the gates left without a load, takes
# the wires off every net that gained or lost a pin, puts the fill back and writes the patched design as DEF
# with the list of nets to route. flow/route_held.tcl routes those nets, scripts/splice_def_nets.py
# puts their wiring into the patched DEF, and flow/eco_change1_final.tcl writes the revision's results.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $results/final.odb
shift_enable_setup_free

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set change_build $::env(CHANGE1_BUILD)
set change_results $change_build/results
set change_reports $change_build/reports
file mkdir $change_results $change_reports

# BASE TIMING
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
set setup_base [sta::worst_slack -max -corner slow]
set hold_base [sta::worst_slack -min -corner fast]
puts [format "ECO1: base, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $setup_base $hold_base]

# CONES OF THE PATCHED MODULE
# scripts/eco_cones.py lists the cells of every register and output cone that the patch changed, with each
# net named by role: a port of the module, a register that the database has, or a new net
source $change_build/cones.tcl
set prefix $cone_instance/

# A flattened module's instance names keep their brackets escaped, as the flow's own flattening writes them,
# so that the names in the netlist, the SPEF and the database agree
proc flat_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_register {register} {
  global block prefix
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "$prefix[flat_name $register]\$" $name] == 0 && [[$inst getMaster] isSequential]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "register $prefix$register matches [llength $found] instances" }
  return [lindex $found 0]
}

# PORT NETS
# A port's net is the one on which a base cell of the module reads it, since repair may have buffered the
# parent's net. A port that no base cell read is found by the parent's name. window_full is such a port,
# whose register the base keeps only for the WINDOW_FULL_CYCLES counter.
set port_nets {}
foreach {port spec} $cone_ports {
  lassign $spec readers parent_net
  set net NULL
  foreach {cell pin} $readers {
    set inst [$block findInst $prefix$cell]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} break
  }
  if {$net eq "NULL"} { set net [$block findNet $parent_net] }
  if {$net eq "NULL"} { error "no net found for port $port of $cone_instance" }
  dict set port_nets $port $net
}
puts "ECO1: window_full taps net [[dict get $port_nets window_full] getName]"

# CLOCK AND SCAN OF THE NEW FLOPS
# New flops hang on the clock leaf of a register that the change keeps, and enter its scan chain in front
# of it, with its scan enable
set anchor [find_register [lindex [lindex $cone_registers 0] 0]]
set clock_leaf [[$anchor findITerm CLK] getNet]
set scan_enable [[$anchor findITerm SE] getNet]
foreach iterm [$clock_leaf getITerms] {
  if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
}
puts "ECO1: new flops on clock leaf [$clock_leaf getName] of [$leaf_buffer getName] ([[$leaf_buffer getMaster] getName])"

set region [$block findRegion bank_select]
set group [$block findGroup bank_select]
if {$region eq "NULL" || $group eq "NULL"} { error "the bank select fence is missing" }
set fence [lindex [$region getBoundaries] 0]
set fence_x [expr {([$fence xMin] + [$fence xMax]) / 2}]
set fence_y [expr {([$fence yMin] + [$fence yMax]) / 2}]

remove_fillers

# NEW CELLS
# Gates and nets are renamed, since the synthesized names repeat those of the base. Registers keep the names
# of the synthesized netlist, which equivalence matches.
proc new_net {name} {
  global block prefix
  set net [$block findNet ${prefix}change1_$name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block ${prefix}change1_$name] }
  return $net
}

proc reference_net {reference} {
  global port_nets clock_leaf
  lassign $reference kind name pin
  switch $kind {
    port {
      if {$name eq "clk"} { return $clock_leaf }
      return [dict get $port_nets $name]
    }
    register { return [[[find_register $name] findITerm $pin] getNet] }
    new { return [new_net $name] }
    default { error "unsupported net reference $reference" }
  }
}

set added {}
set new_flops {}
foreach cell $cone_cells {
  lassign $cell name master register pins
  if {$register ne ""} {
    if {![regexp {^DFFHQNx\d_ASAP7_75t_(L|R|SL)$} $master -> vt]} { error "flop $name is a $master" }
    set master SDFHx1_ASAP7_75t_$vt
    set inst_name $prefix[flat_name $name]
  } else {
    set inst_name ${prefix}change1$name
  }
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $block $library_cell $inst_name]
  $inst setLocation $fence_x $fence_y
  $inst setPlacementStatus PLACED
  $group addInst $inst
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  if {$register ne ""} {
    [$inst findITerm SE] connect $scan_enable
    lappend new_flops $inst
  }
  lappend added $inst
}

# CHANGED REGISTERS AND OUTPUTS
set released {}
foreach entry $cone_registers {
  lassign $entry register reference
  set data [[find_register $register] findITerm D]
  lappend released [[$data getNet] getName]
  $data disconnect
  $data connect [reference_net $reference]
}

# An output's loads outside the module move to its new net. The base's reserve_next was a buffer of
# beat_waiting, which the resizer removed, so both ports share one net there.
set moved {}
foreach entry $cone_outputs {
  lassign $entry port reference
  lassign [dict get $cone_output_sources $port] kind name pin
  if {$kind eq "port"} {
    set old [dict get $port_nets $name]
  } else {
    set old [[[$block findInst $prefix$name] findITerm $pin] getNet]
  }
  if {[llength [$old getBTerms]]} { error "output $port of $cone_instance reaches a block port" }
  set target [reference_net $reference]
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string first $prefix [$inst getName]] == 0} continue
    $iterm disconnect
    $iterm connect $target
    lappend moved "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  lappend released [$old getName]
  puts "ECO1: [llength $moved] loads of $port moved from [$old getName]: [join $moved {, }]"
}

# SWEEP
# Gates left without a load are removed, back through their inputs. Nets are held by name, since a net
# may be destroyed while it is still listed.
set swept {}
set lost_pins {}
while {[llength $released]} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0 || $driver eq ""} continue
  set inst [$driver getInst]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND} || $input eq $net} continue
    lappend released [$input getName]
    lappend lost_pins [$input getName]
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "ECO1: [llength $added] cells added, [llength $swept] swept: [join $swept {, }]"

# SCAN CHAIN
set chain_in [$anchor findITerm SI]
set previous [$chain_in getNet]
$chain_in disconnect
foreach flop $new_flops {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
$chain_in connect $previous
puts "ECO1: [llength $new_flops] flops enter the scan chain ahead of [$anchor getName]"

# PLACEMENT
# The gate that drives a changed output stays out of the fence, at the centre of its loads: reserve_next
# feeds the tile buffer's ready and retire logic 40 um west of the fence, on a path that starts at the
# beat_waiting driver beside it, and the trip to the fence and back cost that path 105 ps.
foreach entry $cone_outputs {
  set net [reference_net [lindex $entry 1]]
  set x 0
  set y 0
  set count 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    lassign [[$iterm getInst] getLocation] left bottom
    incr x $left
    incr y $bottom
    incr count
  }
  if {$driver eq "" || $count == 0} { error "output [lindex $entry 0] has no driver or no load" }
  $group removeInst $driver
  $driver setLocation [expr {$x / $count}] [expr {$y / $count}]
}

# Every cell that the base placed is locked, so only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "ECO1: %-40s %-24s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# TIMING OF THE NEW GATES
# A new gate on a path with less than 20 ps of setup slack at the placement estimate takes its SLVT twin.
# The estimate reads the tile ready path about 15 ps worse than the base's extracted wires.
estimate_parasitics -placement
set swapped {}
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] || [string match *_SL $master]} continue
  set pin [get_pins [$inst getName]/Y]
  if {[get_property $pin slack_max] >= 20.0} continue
  set twin [regsub {_(L|R)$} $master _SL]
  replace_cell [get_cells [$inst getName]] $twin
  lappend swapped "[$inst getName] $master to $twin"
}
estimate_parasitics -placement
puts "ECO1: [llength $swapped] gates take their SLVT twin: [join $swapped {, }]"
set worst 1e9
foreach pin [get_pins ${prefix}change1*/Y] { set worst [expr {min($worst, [get_property $pin slack_max])}] }
puts [format "ECO1: placement estimate, setup WNS %.1f ps at slow, worst through the new gates %.1f ps" \
  [sta::worst_slack -max -corner slow] $worst]

# NETS TO ROUTE
# Every net that gained or lost a pin loses its wires, and flow/route_held.tcl connects it again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach name $lost_pins {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
foreach entry $cone_outputs {
  lassign [dict get $cone_output_sources [lindex $entry 0]] kind name
  if {$kind eq "port"} { set net [dict get $port_nets $name]; dict set touched [$net getName] $net }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO1: [dict size $touched] nets rerouted: [join [dict keys $touched] {, }]"

# FILL
# Fill goes back before the route: its cells have supply pins only, so the router treats them as it treats
# the placed cells beside them
set fill_cells {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${master}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# HAND-OVER TO THE ROUTE
# The patched design goes on as DEF, with the nets to route and the figures that the final reports repeat
write_def $change_build/eco_unrouted.def
set channel [open $change_build/eco_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel
set channel [open $change_build/eco_cells.txt w]
puts $channel [join [lmap inst $added {$inst getName}] \n]
close $channel
set channel [open $change_build/eco_summary.tcl w]
puts $channel [list set setup_base $setup_base]
puts $channel [list set hold_base $hold_base]
puts $channel [list set added_names [lmap inst $added {$inst getName}]]
puts $channel [list set swept_count [llength $swept]]
puts $channel [list set moved_count [llength $moved]]
puts $channel [list set start $start]
close $channel
puts [format "ECO1: patched design written, %d s" [expr {[clock seconds] - $start}]]
