# INPUTS
# CHECK_ODB, CHECK_SETTINGS and CHECK_NETLIST name other files than the placed database, the flow settings
# and the synthesized netlist
set root [file dirname [file dirname [file normalize [info script]]]]
proc input {variable default} {
  if {[info exists ::env($variable)]} { return $::env($variable) }
  return $default
}
set odb_file [input CHECK_ODB $root/build/flow/results/5_place.odb]
set settings_file [input CHECK_SETTINGS $root/flow/config.mk]
set netlist_file [input CHECK_NETLIST $root/build/flow/results/1_synth.odb]
foreach file [list $odb_file $settings_file $netlist_file] {
  if {![file readable $file]} { error "cannot read $file" }
}

# OPEN ITEMS
# A miss listed in signoff/pending under floorplan_ITEM is printed as OPEN and does not fail the check, and a
# listed item that passes does, so the list stays current
set pending_file [input CHECK_PENDING $root/signoff/pending]
set open_items {}
if {[file readable $pending_file]} {
  set channel [open $pending_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*floorplan_(\w+)\s+(.*)$} $line -> item reason]} { dict set open_items $item $reason }
  }
  close $channel
}

set failures 0
proc result {ok text {item ""}} {
  if {$item ne "" && [dict exists $::open_items $item]} {
    if {$ok} {
      puts "FAIL  $text (listed open as floorplan_$item, but it passes: remove the row)"
      incr ::failures
    } else {
      puts "OPEN  $text (floorplan_$item: [dict get $::open_items $item])"
    }
    dict unset ::open_items $item
    return
  }
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  if {!$ok} { incr ::failures }
}

# FLOW SETTINGS
set settings {}
set channel [open $settings_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(?:export\s+|override\s+)*(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel
foreach key {CORE_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $key]} { error "$settings_file sets no $key" }
}

# NETLIST AREA
# Utilization counts the synthesized cells and the macros over the core
set netlist [odb::dbDatabase_create]
odb::read_db $netlist $netlist_file
set cell_area 0.0
foreach inst [[[$netlist getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}] }
}
read_db $odb_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::dbu)}] }
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] }
  set placed_area [expr {$placed_area + $area}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [dict get $settings CORE_UTILIZATION]
result [expr {abs($utilization - $target) <= 1.0}] [format "utilization %.2f%% of the core against %s%% (placed with repair and taps: %.2f%%)" \
  $utilization $target [expr {100.0 * $placed_area / $core_area}]] utilization
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - 4.0) <= 0.02}] [format "outline %.2f x %.2f um, aspect %.3f:1" [microns [$die dx]] [microns [$die dy]] $aspect]

# MACRO ORIENTATION
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 14}] "[llength $macros] macros"
foreach inst $macros {
  set orient [$inst getOrient]
  result [expr {$orient in {R0 MY MX R180}}] "[$inst getName] stands upright ($orient)"
}

# KEEP-OUTS AND GAPS
# Every gap beside a macro, to another macro or to the core edge, is at least 14 um wide or has a hard
# placement blockage or no rows. No row comes within the 2 um halo of a macro.
set minimum_gap [expr {round(14.0 * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]
proc covered {x1 y1 x2 y2} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} { return 1 }
  }
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { return 0 }
  }
  return 1
}
set obstacles {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set gaps [dict create west [expr {$x1 - [$core xMin]}] east [expr {[$core xMax] - $x2}] \
    south [expr {$y1 - [$core yMin]}] north [expr {[$core yMax] - $y2}]]
  foreach other $obstacles {
    lassign $other ox1 oy1 ox2 oy2
    if {$ox1 == $x1 && $oy1 == $y1} continue
    if {$oy1 < $y2 && $oy2 > $y1} {
      if {$ox2 <= $x1} { dict set gaps west [expr {min([dict get $gaps west], $x1 - $ox2)}] }
      if {$ox1 >= $x2} { dict set gaps east [expr {min([dict get $gaps east], $ox1 - $x2)}] }
    }
    if {$ox1 < $x2 && $ox2 > $x1} {
      if {$oy2 <= $y1} { dict set gaps south [expr {min([dict get $gaps south], $y1 - $oy2)}] }
      if {$oy1 >= $y2} { dict set gaps north [expr {min([dict get $gaps north], $oy1 - $y2)}] }
    }
  }
  dict for {side gap} $gaps {
    if {$gap <= 0 || $gap >= $minimum_gap} continue
    switch $side {
      west { set region [list [expr {$x1 - $gap}] $y1 $x1 $y2] }
      east { set region [list $x2 $y1 [expr {$x2 + $gap}] $y2] }
      south { set region [list $x1 [expr {$y1 - $gap}] $x2 $y1] }
      north { set region [list $x1 $y2 $x2 [expr {$y2 + $gap}]] }
    }
    result [covered {*}$region] [format "%s gap of %.2f um on the %s side is blocked" [$inst getName] [microns $gap] $side]
  }
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 + $halo && [$row_box xMax] > $x1 - $halo && [$row_box yMin] < $y2 + $halo && [$row_box yMax] > $y1 - $halo} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "[$inst getName] keeps its 2 um halo free of rows"
}

# PIN SIDES
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set sides {smem_* north tc_* south clk south axi_clk south s_axil_* west rst_n west axi_rst_n west scan_* west test_mode west}
foreach {pattern side} $sides {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch $side {
      north { set ok [expr {[$box yMax] == [$die yMax]}] }
      south { set ok [expr {[$box yMin] == [$die yMin]}] }
      west { set ok [expr {[$box xMin] == [$die xMin]}] }
    }
    if {!$ok} { lappend wrong [$bterm getName] }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "$count pins $pattern on the $side edge [lrange $wrong 0 4]"
}
foreach clock {clk axi_clk} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]]
  result [expr {$offset < 5.0}] [format "%s sits %.2f um from the middle of the south edge" $clock $offset]
}

# ROUTING LAYERS
# Signals route on M1 to M7, and M8 and M9 carry power only
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
}
set bottom [lsearch $layers [dict get $settings MIN_ROUTING_LAYER]]
set top [lsearch $layers [dict get $settings MAX_ROUTING_LAYER]]
result [expr {$bottom >= [lsearch $layers M1] && $bottom >= 0 && $top == [lsearch $layers M7]}] \
  "flow settings route signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layers [[$box getTechLayer] getName]] > [lsearch $layers M7]} { lappend high [$bterm getName] }
    }
  }
}
result [expr {[llength $high] == 0}] "no signal pin above M7 [lrange $high 0 4]"

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN pins, and through buffers or inverters, to scan_out[i]
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    if {[$source findITerm $input] eq "NULL"} { return "" }
    set net [[$source findITerm $input] getNet]
  }
  return ""
}
proc next_stage {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chain_count [dict get $settings SCAN_CHAINS]
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL"} { result 0 "no port scan_in\[$index\]"; continue }
  set stage [next_stage [$start getNet]]
  set length 0
  set clocks {}
  set last ""
  set ending ""
  while {[llength $stage] == 1 && [lindex $stage 0 0] eq "flop"} {
    set last [lindex $stage 0 1]
    dict set clocks [clock_of $last] 1
    incr length
    if {$length > $scan_flops} break
    set stage [next_stage [[$last findITerm QN] getNet]]
  }
  if {[llength $stage] == 1 && [lindex $stage 0 0] eq "port"} { set ending [[lindex $stage 0 1] getName] }
  set ok [expr {$ending eq "scan_out\[$index\]" && $length > 0 && [dict size $clocks] == 1}]
  if {$last ne "" && [regexp {sync\w*\.stage1} [$last getName]]} { set ok 0 }
  result $ok "scan chain $index: $length flops on [join [dict keys $clocks] {, }], from scan_in\[$index\] to [expr {$ending eq {} ? {nowhere} : $ending}]"
  incr chained $length
}
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops lie on the $chain_count chains"

foreach item [dict keys $open_items] {
  puts "FAIL  signoff/pending lists floorplan_$item, which this check does not have"
  incr failures
}

puts "[expr {$failures ? {FLOORPLAN CHECK FAIL} : {FLOORPLAN CHECK PASS}}]: $failures failed"
if {$failures} { exit 1 }
