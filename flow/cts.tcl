source [file join [file dirname [info script]] common.tcl]
load_stage $results/5_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate is 51 ohm/um, while the tree's trunks run on M5 at 19
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the 22 macro clock pins a tree of their own and clock them well before the
# flops. They are taken off the clock net here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] has no clock" }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "CTS: [llength $macro_clocks] macro clock pins taken off the tree"

# CLOCK TREES
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
detailed_placement

# Nets of a clock reached through buffers and inverters only, so never behind a clock gate
proc ungated_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend found $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|INV|CKINV|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

# TIMING WITH THE TREE
set ::clock_tree_built 1
set flow_sdc $project_root/constraints/ogu_flow.sdc
source $flow_sdc
shift_enable_setup_free
estimate_parasitics -placement

# PORT REGISTERS AT THE FAR END
# Port budgets count from the mean register arrival, and sign-off holds every port register of clk within 5%
# of the period of it. The tree builder overloads the nets that feed the leaves at the far ends (in run F3,
# clkbuf_3_4_0_clk_regs drove 13 leaves with 39.5 fF and a 52.8 ps edge), so the east-end metadata port
# registers came 47 ps late and their input paths took hold buffers that cost setup. Every ungated leaf with
# a port register more than 15 ps after the mean is moved to a new buffer beside it, fed from its parent's
# input.
proc late_arrival {pin} { return [get_property $pin arrival_max_rise] }
proc port_register_pins {} {
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|axi_clk|scan_en|test_mode|scan_in)} [get_name $port]]} { lappend inputs $port }
  }
  foreach port [all_outputs] {
    if {![string match scan_out* [get_name $port]]} { lappend outputs $port }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set pins [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    dict set pins [get_full_name [get_cells -of_objects $start]] 1
  }
  set found {}
  foreach name [dict keys $pins] {
    set cell [get_cells $name]
    if {![regexp {^(SDFH|DFF)} [get_property $cell ref_name]]} continue
    lappend found [get_pins $name/CLK]
  }
  return $found
}

set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set total [expr {$total + [late_arrival $pin]}]
  incr count
}
set register_mean [expr {$total / $count}]
set register_nets {}
foreach net [ungated_nets [[$block findBTerm clk] getNet]] { dict set register_nets [$net getName] $net }
set late {}
set port_count 0
foreach pin [port_register_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {![dict exists $register_nets [$net getName]]} continue
  incr port_count
  set arrival [late_arrival $pin]
  if {$arrival > $register_mean + 15.0} {
    dict set late [$net getName] [expr {[dict exists $late [$net getName]] ? max([dict get $late [$net getName]], $arrival) : $arrival}]
  }
}
puts [format "CTS: %d port registers of clk on the ungated tree, mean register arrival %.1f ps, %d late leaf nets" \
  $port_count $register_mean [dict size $late]]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}
set groups {}
dict for {name worst} $late {
  set leaf [driver_of [dict get $register_nets $name]]
  set parent [[$leaf findITerm A] getNet]
  dict lappend groups [$parent getName] [list $leaf $worst]
}
set branches 0
dict for {parent_name leaves} $groups {
  set parent [$block findNet $parent_name]
  set grandparent [[[driver_of $parent] findITerm A] getNet]
  set x 0
  set y 0
  foreach entry $leaves {
    lassign [[lindex $entry 0] getLocation] leaf_x leaf_y
    incr x $leaf_x
    incr y $leaf_y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_branch_$branches]
  set output [odb::dbNet_create $block clknet_branch_$branches]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $grandparent
  [$buffer findITerm Y] connect $output
  foreach entry $leaves {
    set leaf_input [[lindex $entry 0] findITerm A]
    $leaf_input disconnect
    $leaf_input connect $output
  }
  $buffer setLocation [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]
  $buffer setPlacementStatus PLACED
  incr branches
}
detailed_placement
estimate_parasitics -placement

dict for {parent_name leaves} $groups {
  foreach entry $leaves {
    lassign $entry leaf worst
    set after 0.0
    foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$pin isInputSignal]} { set after [expr {max($after, [late_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]])}] }
    }
    puts [format "CTS: leaf %s moved from %s, latest sink %.1f ps, was %.1f ps" [$leaf getName] $parent_name $after $worst]
  }
}

# PORT REGISTERS FAR FROM THEIR LEAF
# Sink clustering can leave a register on a leaf far from it: in run R11 u_stage.input_valid sat 83 um from
# clkbuf_leaf_20_clk_regs, took a 65 ps edge and then a series clock buffer, and came 68 ps from the mean at
# sign-off against 45.5 ps. Every port register of the ungated tree more than 20 um from its leaf's driver is
# moved to the nearest ungated leaf that drives registers and whose output arrives no later than the mean.
proc register_sink {iterm} {
  return [expr {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}
proc um_between {a b} {
  global dbu
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}
set leaf_drivers {}
foreach net [ungated_nets [[$block findBTerm clk] getNet]] {
  set registers 0
  foreach iterm [$net getITerms] { if {[register_sink $iterm]} { incr registers } }
  set driver [driver_of $net]
  if {$registers == 0 || $driver eq ""} continue
  set output [get_pins [$driver getName]/[[[$driver findITerm Y] getMTerm] getName]]
  if {[late_arrival $output] > $register_mean} continue
  lappend leaf_drivers $driver
}
set register_nets {}
foreach net [ungated_nets [[$block findBTerm clk] getNet]] { dict set register_nets [$net getName] $net }
set moved_registers 0
set moved_pins {}
foreach pin [port_register_pins] {
  set sink [sta::sta_to_db_pin $pin]
  set net [$sink getNet]
  if {![dict exists $register_nets [$net getName]]} continue
  set driver [driver_of $net]
  set flop [$sink getInst]
  set distance [um_between $driver $flop]
  if {$distance <= 20.0} continue
  set nearest ""
  set nearest_distance 1e30
  foreach candidate $leaf_drivers {
    set d [um_between $candidate $flop]
    if {$d < $nearest_distance} { set nearest $candidate; set nearest_distance $d }
  }
  if {$nearest eq "" || $nearest_distance >= $distance} continue
  set before [late_arrival $pin]
  $sink disconnect
  $sink connect [[$nearest findITerm Y] getNet]
  incr moved_registers
  lappend moved_pins $pin
  puts [format "CTS: port register %s moved from %s (%.1f um, %.1f ps) to %s (%.1f um)" [$flop getName] \
    [$driver getName] $distance $before [$nearest getName] $nearest_distance]
}
estimate_parasitics -placement
foreach pin $moved_pins {
  puts [format "CTS: %s now at %.1f ps with a %.1f ps edge, mean %.1f ps" [get_full_name $pin] [late_arrival $pin] \
    [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] $register_mean]
}
puts "CTS: $moved_registers port registers moved to a nearer leaf"

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro gets a buffer at its clock pin, fed from the ungated net of the register tree whose arrival plus
# that buffer's delay comes nearest the registers' mean, with a penalty of 0.2 ps/um for the wire to reach it.
# The first round guesses 35 ps for the buffer, and a second round corrects each choice by the delay measured.

set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {![regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set total [expr {$total + [late_arrival $pin]}]
  incr count
}
set target [expr {$total / $count}]
puts [format "CTS: late arrival at slow over %d register clock pins: mean %.1f ps" $count $target]

set taps {}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  if {![dict exists $taps $root_name]} {
    set found {}
    foreach net [ungated_nets [$block findNet $root_name]] {
      set driver ""
      set points {}
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin }
        lappend points [[$pin getInst] getLocation]
      }
      foreach bterm [$net getBTerms] { lappend points [lrange [$bterm getFirstPinLocation] 1 2] }
      set arrival [expr {$driver eq "" ? 0.0 : [late_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]}]
      lappend found [list $net $arrival $points]
    }
    dict set taps $root_name $found
  }
}

set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}
proc choose_tap {candidates x y delay target} {
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate net arrival points
    set distance 1e30
    foreach point $points {
      lassign $point px py
      set distance [expr {min($distance, (abs($px - $x) + abs($py - $y)) / double($::dbu))}]
    }
    set cost [expr {abs($arrival + $delay - $target) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  return $best
}

set copies 0
set buffers {}
dict for {macro entries} $macro_pins {
  lassign [lindex $entries 0] iterm root_name
  lassign [$iterm getAvgXY] found x y
  lassign [choose_tap [dict get $taps $root_name] $x $y 35.0 $target] net arrival distance
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_macro_$copies]
  set output [odb::dbNet_create $block clknet_macro_$copies]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach entry $entries { [lindex $entry 0] connect $output }
  dict set buffers $macro [list $buffer $x $y $root_name]
  incr copies
}
detailed_placement
estimate_parasitics -placement

# Every macro input needs 55 ps of hold, which took about five hold buffers a pin when the macros were clocked
# with the registers (8,523 at the clock tree in run F3). Most macro inputs have hundreds of picoseconds of
# setup to spare, so each macro is clocked up to 60 ps (at slow) ahead of the mean, as far as the setup of
# its inputs allows with 30 ps left over, and never after the mean. The metadata buffers' address paths are
# the tight ones, and clocking those buffers late put hold buffers on them (run F5's first clock tree).
# A tap is judged at both corners, with the advance at fast scaled by the ratio of the means: judged at slow
# alone, operand bank 4 came out 60 ps early at slow and on the mean at fast in run F5, and the hold buffers
# for it on the shared read address cost banks 0 and 1 their setup. Taps more than 60 um away are left out,
# since the wire's delay then outweighs the distance penalty (a metadata buffer tapped 175 um away came out
# 77 ps late).
proc macro_setup_slack {macro} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    if {[string match *clk [get_name $pin]]} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc corner_arrivals {pin_name} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $found clk slow] || ![dict exists $found clk fast]} { error "$pin_name has no clk arrival at both corners" }
  return [list [sta::time_sta_ui [dict get $found clk slow]] [sta::time_sta_ui [dict get $found clk fast]]]
}
proc choose_tap_corners {candidates x y delays wanted scale} {
  lassign $delays delay_slow delay_fast
  lassign $wanted wanted_slow wanted_fast
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate net slow fast points
    set distance 1e30
    foreach point $points {
      lassign $point px py
      set distance [expr {min($distance, (abs($px - $x) + abs($py - $y)) / double($::dbu))}]
    }
    if {$distance > 60.0} continue
    set cost [expr {abs($slow + $delay_slow - $wanted_slow) + abs($fast + $delay_fast - $wanted_fast) / $scale + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $slow $fast $distance]
    }
  }
  return $best
}

sta::worst_slack -max
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
set scale [expr {$mean_fast / $mean_slow}]
set corner_taps {}
dict for {root_name candidates} $taps {
  set found {}
  foreach candidate $candidates {
    lassign $candidate net arrival points
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} continue
    lassign [corner_arrivals [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow fast
    lappend found [list $net $slow $fast $points]
  }
  dict set corner_taps $root_name $found
}

dict for {macro entry} $buffers {
  lassign $entry buffer x y root_name
  lassign [corner_arrivals [$buffer getName]/A] input_slow input_fast
  lassign [corner_arrivals [$buffer getName]/Y] output_slow output_fast
  set slack [macro_setup_slack $macro]
  set advance [expr {$mean_slow - max($mean_slow - 60.0, min($mean_slow, $output_slow - ($slack - 30.0)))}]
  set wanted [list [expr {$mean_slow - $advance}] [expr {$mean_fast - $advance * $scale}]]
  lassign [choose_tap_corners [dict get $corner_taps $root_name] $x $y \
    [list [expr {$output_slow - $input_slow}] [expr {$output_fast - $input_fast}]] $wanted $scale] net slow fast distance
  if {$net ne [[$buffer findITerm A] getNet]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
  puts [format "CTS: %s fed from %s (%.1f ps slow, %.1f ps fast, %.1f um away), setup slack %.1f ps, advance %.1f ps at slow" \
    $macro [$net getName] $slow $fast $distance $slack $advance]
}
detailed_placement
estimate_parasitics -placement

sta::worst_slack -max
puts [format "CTS: mean register arrival %.1f ps at slow, %.1f ps at fast" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
dict for {macro entry} $buffers {
  lassign [corner_arrivals [[lindex $entry 0] getName]/Y] slow fast
  puts [format "CTS: %s clocked at %.1f ps at slow, %.1f ps at fast" $macro $slow $fast]
}

# AXI_CLK BALANCE
# Port budgets and the crossings between the two clocks count from each clock's mean register arrival, so
# the small axi_clk tree is delayed at its root by a chain of buffers to the mean latency of clk. The mean is
# slow to measure, so the chain is sized by the late arrival at the tree's root pin.
set core_mean [mean_clock_arrival clk slow]
set axi_mean [mean_clock_arrival axi_clk slow]
set wanted [expr {$core_mean - $axi_mean}]
puts [format "CTS: mean latency at slow before balance: clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]

set axi_port [$block findBTerm axi_clk]
lassign [$axi_port getFirstPinLocation] found port_x port_y
set root_pins [get_pins -of_objects [get_nets [[$axi_port getNet] getName]]]
if {[llength $root_pins] != 1} { error "axi_clk drives [llength $root_pins] pins, expected the tree's root buffer alone" }
set root_pin [get_full_name $root_pins]
proc root_arrival {pin} { return [get_property [get_pins $pin] arrival_max_rise] }
set base [root_arrival $root_pin]

# Two buffers give the delay of a stage, and the rest of the chain goes in at once
proc delay_root {count} {
  global axi_port port_x port_y dbu stages
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$axi_port getNet] getName] \
      -buffer_name axi_clk_delay_$stages -net_name axi_clk_delayed_$stages \
      -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 3.0}]]
    incr stages
  }
  estimate_parasitics -placement
}
set stages 0
delay_root 1
set added [expr {[root_arrival $root_pin] - $base}]
delay_root 1
set step [expr {[root_arrival $root_pin] - $base - $added}]
if {$step <= 0} { error "an axi_clk delay buffer adds $step ps" }
set more [expr {int(round(($wanted - [root_arrival $root_pin] + $base) / $step))}]
if {$more > 0} { delay_root [expr {min($more, 40)}] }
set added [expr {[root_arrival $root_pin] - $base}]
puts [format "CTS: %d buffers delay the axi_clk root by %.1f ps of %.1f ps wanted" $stages $added $wanted]
detailed_placement
estimate_parasitics -placement

# CLOCK PIN SLEW
# Sign-off holds every clock pin to 60 ps of slew at typical. In run F2 one flop hung 89 um from its driver on
# a trunk net (75.5 ps at typical). The driver of a net with a clock pin over 60 ps at slow is upsized first,
# since a buffer at a clock gate's pin delays its whole subtree (44 ps at fast on the operand read gate in run
# F3). A pin still over gets a buffer of its own beside it.
proc clock_sink_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach inst [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $inst ref_name]]} {
      dict set pins [get_full_name $inst]/CLK [get_pins [get_full_name $inst]/CLK]
    }
  }
  return [dict values $pins]
}
proc slow_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set upsized {}
foreach pin [clock_sink_pins] {
  if {[slow_slew $pin] <= 60.0} continue
  set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq "" || [dict exists $upsized [$driver getName]] || ![dict exists $larger [[$driver getMaster] getName]]} continue
  $driver swapMaster [[ord::get_db] findMaster [dict get $larger [[$driver getMaster] getName]]]
  puts [format "CTS: %s at %.1f ps, driver %s upsized" [get_full_name $pin] [slow_slew $pin] [$driver getName]]
  dict set upsized [$driver getName] 1
}
detailed_placement
estimate_parasitics -placement

set buffered 0
set sink_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach pin [clock_sink_pins] {
  set slew [slow_slew $pin]
  if {$slew <= 60.0} continue
  set sink [sta::sta_to_db_pin $pin]
  set net [$sink getNet]
  lassign [$sink getAvgXY] found x y
  set buffer [odb::dbInst_create $block $sink_buffer_master clock_sink_buffer_$buffered]
  set output [odb::dbNet_create $block clock_sink_net_$buffered]
  $output setSigType CLOCK
  $sink disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $sink connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "CTS: %s at %.1f ps gets a clock buffer" [get_full_name $pin] $slew]
  incr buffered
}
detailed_placement
estimate_parasitics -placement
set over 0
foreach pin [clock_sink_pins] {
  if {[slow_slew $pin] > 60.0} { incr over }
}
puts "CTS: [dict size $upsized] clock drivers upsized, $buffered clock pins buffered; $over still over 60 ps at slow"

# REPAIR
# Setup is repaired at the slow corner, hold at both with a margin for routing. Every macro input needs 55 ps
# of hold, which takes about five plain buffers at the fast corner, so the kit's delay cells are let in.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
report_checks -path_delay min -scenes fast -format end -group_path_count 100000 > $reports/6_cts_hold_before.txt
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 40

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $results/6_cts.odb

# REPORTS
estimate_parasitics -placement
set report [open $reports/6_cts.txt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}
foreach corner {slow fast} {
  note $report [format "Mean latency at %s: clk %.1f ps, axi_clk %.1f ps" $corner [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
set arrivals {}
foreach entry $macro_clocks {
  set pin [lindex $entry 0]
  lappend arrivals [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
}
note $report [format "Macro clock pins, late arrival at slow: %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
note $report [format "Setup at slow: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
note $report [format "Hold: WNS %.1f ps at fast, %.1f ps at slow" [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} { incr cells }
}
note $report [format "Cells: %d, run time %d s" $cells [expr {[clock seconds] - $start}]]
close $report
report_clock_skew
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/6_cts_setup.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 100000 > $reports/6_cts_setup_end.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/6_cts_hold.txt
