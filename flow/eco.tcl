source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $results/8_route.odb
shift_enable_setup_free

set block [ord::get_db_block]
set start [clock seconds]
# THRESHOLD SWAPS DECIDED BY AN EARLIER START
# A repair made only of threshold swaps keeps the routed wires (see TIMING ECO below), but a swap made by
# repair_timing, which needs global route's incremental mode, takes the wires off the swapped cells' nets
# (trial T5: 14 nets open in sign-off's LVS after 4 swaps). The first start therefore lists the swaps and
# stops with status 4, and this start makes them by odb alone, before anything else touches the database;
# the routed wires then stay whole. The fill is placed again, since a filler takes the implant of the
# cells beside it.
set swaps_file $reports/8_eco_swaps.txt
set swaps_applied 0
if {[file exists $swaps_file]} {
  set channel [open $swaps_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^# routed setup (\S+) hold (\S+)$} [lindex $lines 0] -> routed_setup routed_hold]} {
    error "ECO: $swaps_file does not start with the routed slacks"
  }
  remove_fillers
  foreach line [lrange $lines 1 end] {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "ECO: swap $line names no cell or no master" }
    $inst swapMaster $master
    incr swaps_applied
  }
  if {$swaps_applied == 0} { error "ECO: $swaps_file lists no swap" }
  set fill_cells {}
  foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${master}_ASAP7_75t_$vt }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  puts "ECO: $swaps_applied threshold swaps of the first start made on the routed database"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
routing_layer_adjustments

# EXTRACTED TIMING OF THE ROUTED DATABASE
# The routing stage extracted its database after writing it. Extraction in this session would drop the
# router's patches from the database that is written below.
read_spef -corner slow $results/8_route.spef
read_spef -corner fast $results/8_route.spef
reference_ports
set setup_before [sta::worst_slack -max -corner slow]
set hold_before [sta::worst_slack -min -corner fast]
if {$swaps_applied > 0} {
  puts [format "ECO: after the swaps, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $setup_before $hold_before]
  if {$setup_before < 0 || $hold_before < 0} { error "ECO: the threshold swaps of the first start do not meet setup and hold here" }
} else {
  puts [format "ECO: routed, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $setup_before $hold_before]
}
report_checks -path_delay max -scenes slow -format end -group_path_count 100000 > $reports/8_eco_setup_before.txt

# CLOCK PIN SLEW ON EXTRACTED WIRES
# Sign-off holds every clock pin to 60 ps at typical, and the clock-tree stage judges slew on placement
# estimates, which cannot see how the router lays a leaf net (runs F5 and R1: one scheduler leaf at 66 to 72
# ps at slow against 27 ps estimated). The leaf nets over 55 ps at slow are listed here, and split below
# with ECO_SPLIT = 1.
# Routing them again at double width and spacing, tried in run R1, left about 40% of the ECO route's
# violations on that one net and the route did not converge.
set slew_limit 55.0
set slow_clock_nets {}
set slew_before 0.0
foreach pin [all_registers -clock_pins] {
  set slew [clock_pin_slew $pin]
  set slew_before [expr {max($slew_before, $slew)}]
  if {$slew <= $slew_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} { error "clock pin [get_full_name $pin] has no net" }
  dict set slow_clock_nets [$net getName] $net
  puts [format "ECO: clock pin %s at %.1f ps at slow, net %s" [get_full_name $pin] $slew [$net getName]]
}
puts [format "ECO: worst clock pin slew %.1f ps at slow; leaf nets with a pin over %.0f ps: %d" $slew_before $slew_limit [dict size $slow_clock_nets]]

# ROUTER MARKERS LEFT BY DETAILED ROUTING
# The routing stage counts them in its report, and the router lists them with their nets
set channel [open $reports/8_route.txt]
if {![regexp {Router violations: (\d+)} [read $channel] -> markers]} { error "no router count in 8_route.txt" }
close $channel
set marked {}
set listing [expr {$markers > 0 ? [read [open $reports/8_route_drc.rpt]] : ""}]
foreach name [regexp -all -inline {net:(\S+)} $listing] {
  if {[string match net:* $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "router marker on net $name, which the database does not have" }
  dict set marked $name $net
}
if {$markers > 0 && [dict size $marked] == 0} { error "$markers router markers, but none names a net" }

# A marker that the router kept through all its iterations needs room: the nets of the cells within 3 um of
# it are rerouted too
set dbu [$block getDbUnitsPerMicron]
foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $listing] {
  lassign [list [expr {($x1 - 3.0) * $dbu}] [expr {($y1 - 3.0) * $dbu}] [expr {($x2 + 3.0) * $dbu}] \
    [expr {($y2 + 3.0) * $dbu}]] left bottom right top
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$bbox xMax] < $left || [$bbox xMin] > $right || [$bbox yMax] < $bottom ||
        [$bbox yMin] > $top} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set marked [$net getName] $net }
    }
  }
}
puts "ECO: $markers router markers on [dict size $marked] nets"

# DATA SLEW ON EXTRACTED WIRES
# Placement and global-route estimates undercount the routed load of a dense net with many loads: in run R2,
# net8597 (a BUFx10 of placement repair with 100 loads in a box of 18 x 8 um) was estimated at 159 ps at
# placement and reached 323.7 ps at SS and 334.9 ps at FF in sign-off against the library's 320 ps. This
# stage's view of the same net on the routed database of run R3 read 308.5 ps: sign-off reads about 9% more
# (its derate on nets and the fast corner's input slews). Nets with at least 8 loads whose worst load is
# over 85% of the limit in this view are therefore listed, and split below with ECO_SPLIT = 1.
set data_slew_limit 320.0
set data_slew_split [expr {0.85 * $data_slew_limit}]
set slow_data_nets {}
set data_slew_before 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 9} continue
  set slew [worst_load_slew $net]
  set data_slew_before [expr {max($data_slew_before, $slew)}]
  if {$slew <= $data_slew_split} continue
  dict set slow_data_nets [$net getName] $net
  puts [format "ECO: data net %s at %.1f ps, %d pins" [$net getName] $slew [llength [$net getITerms]]]
}
puts [format "ECO: worst load slew on nets of 8 loads or more %.1f ps; nets over %.0f ps: %d" $data_slew_before \
  $data_slew_split [dict size $slow_data_nets]]

# DATA SLEW BY THRESHOLD SWAPS
# Sign-off has found one net over the slew limit in seven of eight runs, each time another, most with two to
# four loads (runs R9 and R10). A driver whose worst load reads over 88% of the limit in this view, about 320 ps
# in sign-off's, is swapped to SLVT in place where hold through it has room, which keeps the routed wires.
set slew_swap_limit [expr {0.88 * $data_slew_limit}]
set slew_swap_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 2} continue
  set slew [worst_load_slew $net]
  if {$slew <= $slew_swap_limit} continue
  dict set slew_swap_nets [$net getName] $net
  puts [format "ECO: data net %s at %.1f ps, %d pins, driver to SLVT" [$net getName] $slew [llength [$net getITerms]]]
}
puts [format "ECO: nets over %.0f ps for a driver swap to SLVT: %d" $slew_swap_limit [dict size $slew_swap_nets]]
# The start that makes the first start's swaps only checks them, since a new swap there would need a third
if {$swaps_applied > 0} { set slew_swap_nets {} }

# NET SPLIT
# Only with ECO_SPLIT = 1 in flow/config.mk: trial T3 (runs/t3_eco_split.rst) has not yet shown the split's
# route converged and the slews met at sign-off. Without it the nets above are only listed.
set split_enabled [expr {[info exists ::env(ECO_SPLIT)] && $::env(ECO_SPLIT) eq "1"}]
set split_nets {}
if {$split_enabled} {
  set split_nets [dict merge $slow_data_nets $slow_clock_nets]
} else {
  puts "ECO: ECO_SPLIT is not 1, so no net is split"
}
# A slow net's driver, a buffer, inverter or clock gate, is copied, and the copy takes the loads on one side
# of the median across the longer side of the net's box; each driver moves to the middle of its loads. The
# copy reads the same inputs, so the function stays and the earlier stage sees one more load. For a clock
# leaf this keeps both halves at one tree level, where a buffer in series would delay half of the sinks.
proc split_net {net} {
  global block
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} { error "net [$net getName] has no cell driver or reaches a port" }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|CKINV|CLKBUF|ICG)} [$master getName]]} {
    error "net [$net getName]: driver [$inst getName] ([$master getName]) is not a buffer, inverter or clock gate"
  }
  set box [$net getTermBBox]
  set along [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "no location for a load of [$net getName]" }
    lappend placed [list $iterm $x $y]
  }
  set placed [lsort -integer -index $along $placed]
  set half [expr {[llength $placed] / 2}]
  set name [$inst getName]_split
  set copy [odb::dbInst_create $block $master $name]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType [$net getSigType]
  foreach iterm [$inst getITerms] {
    set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $copy_iterm connect $copy_net
    } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $copy_iterm connect [$iterm getNet]
    }
  }
  foreach entry [lrange $placed $half end] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach {cell group} [list $inst [lrange $placed 0 [expr {$half - 1}]] $copy [lrange $placed $half end]] {
    set sx 0
    set sy 0
    foreach entry $group { incr sx [lindex $entry 1]; incr sy [lindex $entry 2] }
    set n [llength $group]
    $cell setOrient [$inst getOrient]
    $cell setLocation [expr {$sx / $n - [$master getWidth] / 2}] [expr {$sy / $n - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
  }
  puts [format "ECO: split %s: %s keeps %d loads, %s takes %d" [$net getName] [$inst getName] $half $name \
    [expr {[llength $placed] - $half}]]
}

# HOLD BY THRESHOLD SWAPS
# A cell that drives a failing hold path, the launching register or a data cell, is swapped from LVT or SLVT to
# RVT where setup through it has room. The swap keeps the cell's outline and pins, so the routed wires stay and
# no held route is needed. Hold buffers
# added after detailed route took the held route of run R10 into markers that five rounds did not clear.
proc hold_threshold_swaps {margin setup_room} {
  set db [ord::get_db]
  set swaps {}
  for {set pass 1} {$pass <= 6} {incr pass} {
    # The path ends are freed by the next timing update, which a property query can start, so their pins are
    # collected first
    set path_pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      lappend path_pins {*}[[$path_end path] pins]
    }
    set candidates {}
    foreach pin [lsort -unique $path_pins] {
      if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> cell]} continue
      if {[$db findMaster ${cell}_ASAP7_75t_R] eq "NULL"} continue
      if {[get_property $pin slack_max] < $setup_room} continue
      dict set candidates [$inst getName] ${cell}_ASAP7_75t_R
    }
    if {[dict size $candidates] == 0} break
    dict for {name master} $candidates {
      replace_cell $name $master
      dict set swaps $name $master
    }
    puts [format "ECO: hold swap pass %d, %d cells to RVT, hold WNS %.1f ps at fast, setup WNS %.1f ps at slow" $pass \
      [dict size $candidates] [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]
    if {[sta::worst_slack -min -corner fast] >= $margin} break
  }
  return [dict size $swaps]
}

# TIMING ECO
# The last misses are repaired on the routed database. Only cells that repair adds, resizes or moves get
# new wires: their nets lose their routing and the router connects them again, with the nets that carry
# router markers.
set changed_nets 0
set violations 0
set split_count 0
# Threshold swaps, which need no route, work to a setup margin of 8 ps, the margin of run F3; a start that
# makes swaps listed by the first one only checks that setup is met
set setup_target [expr {$swaps_applied > 0 ? 0.0 : 8.0}]
# ECO_HOLD_MARGIN (flow/config.mk) sets a hold margin at the fast corner for the first start to work to
set hold_target [expr {$swaps_applied > 0 || ![info exists ::env(ECO_HOLD_MARGIN)] ? 0.0 : $::env(ECO_HOLD_MARGIN)}]
if {$setup_before < $setup_target || $hold_before < $hold_target || [dict size $marked] > 0 || [dict size $split_nets] > 0 ||
    [dict size $slew_swap_nets] > 0} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  # Setup is mended by threshold swaps first. The LVT, RVT and SLVT cells of one function and drive have the
  # same outline and pin shapes (their LEF views differ only in the implant layers), so a swap keeps every
  # routed wire, and a repair made only of swaps needs no detailed route (below). Sizing and pin swaps follow
  # only where the threshold swaps fall short; rebuffering needs global routes of the nets it changes, which
  # a routed database read from disk does not have (RSZ-0074 in run F5). The 5 ps margin covers the new
  # wires of changed cells, which are extracted only after this repair (run R1 stopped at +2.1 ps with no
  # margin).
  if {$setup_before < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -repair_tns 100 -sequence vt_swap
    if {[sta::worst_slack -max -corner slow] < 0} {
      repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    }
  }
  if {$hold_before < $hold_target} {
    set hold_margin [expr {max($hold_target, 3.0)}]
    hold_threshold_swaps $hold_margin 30.0
    if {[sta::worst_slack -min -corner fast] < $hold_target} { repair_timing -hold -hold_margin $hold_margin -allow_setup_violations }
  }
  dict for {name net} $slew_swap_nets {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      puts "ECO: data net $name has no cell driver, not swapped"
      continue
    }
    set inst [$driver getInst]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell] ||
        [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL] eq "NULL" || [get_property $pin slack_min] < 10.0} {
      puts [format "ECO: driver %s (%s) of %s not swapped, hold slack %.1f ps" [$inst getName] [[$inst getMaster] getName] \
        $name [get_property $pin slack_min]]
      continue
    }
    replace_cell [$inst getName] ${cell}_ASAP7_75t_SL
    puts [format "ECO: driver %s of %s to %s_ASAP7_75t_SL, worst load slew now %.1f ps" [$inst getName] $name $cell \
      [worst_load_slew $net]]
  }

  # Slow nets are split after the repair, which thus judges every path on extracted wires; a split net has
  # none until the final extraction
  dict for {name net} $split_nets {
    split_net $net
    incr split_count
  }

  # THRESHOLD SWAPS ONLY
  # When every change is a swap to another threshold of the same cell, in place, and there are no router
  # markers and no split nets, the routed wires stay: only the fill is placed again, since a filler takes
  # the implant of the cells beside it. Otherwise the changed cells are legalized and rerouted below.
  set swaps 0
  set swaps_only [expr {[dict size $marked] == 0 && $split_count == 0}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      set swaps_only 0
      continue
    }
    lassign [dict get $before $name] old_master old_location
    if {$old_master eq $master && $old_location eq [$inst getLocation]} continue
    regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_cell
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} cell
    if {$old_cell eq $cell && $old_location eq [$inst getLocation]} {
      incr swaps
    } else {
      set swaps_only 0
    }
  }
  if {[dict size $before] != [llength [$block getInsts]]} { set swaps_only 0 }
  if {$swaps_only && $swaps > 0} {
    set channel [open $swaps_file w]
    puts $channel [format "# routed setup %.3f hold %.3f" $setup_before $hold_before]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { puts $channel [list $name [[$inst getMaster] getName]] }
    }
    close $channel
    puts "ECO: $swaps threshold swaps and nothing else; the stage starts again to make them on the routed wires"
    exit 4
  }
  if {$swaps_only} {
    # Nothing changed, so only the fill that was taken out goes back
    set unchanged 1
    puts "ECO: the repair changed no cell"
  } else {
    puts "ECO: $swaps threshold swaps, with other changes, so the changed cells are rerouted"
  }
}
set route_needed [expr {[info exists swaps_only] && ![info exists unchanged]}]
if {[info exists unchanged]} {
  global_route -end_incremental
  set fill_cells {}
  foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${master}_ASAP7_75t_$vt }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}
if {$route_needed} {
  # Only new, resized and split cells may move: every cell that kept its master and place is locked while
  # they are legalized, so that the router has as few nets to connect again as the repair allows
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # A threshold swap in place keeps its outline and pins, so it is not counted as a changed cell
  set touched $marked
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master old_location
      regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_cell
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
      if {$old_cell eq $cell && $old_location eq [$inst getLocation]} continue
    }
    lappend changed $inst
  }

  # The nets of every new, moved or resized cell are routed again. Nets of other cells whose wires pass over
  # or beside a changed cell are found and routed again by flow/route_held.tcl.
  set changed_names [lmap inst $changed {$inst getName}]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  # A net that lost its wire in global route's incremental mode without a changed pin is routed too
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set touched [$net getName] $net }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set changed_nets [dict size $touched]
  puts "ECO: $changed_nets nets to route"
  set fill_cells {}
  foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${master}_ASAP7_75t_$vt }
  }
  filler_placement $fill_cells
  check_placement -verbose
  global_connect

  # HAND-OVER TO THE ROUTE
  # flow/route_held.sh routes the changed nets with every other net held and splices their wiring into the
  # patched DEF, and flow/eco_final.tcl writes the final views from it. A detailed route of the whole routed
  # design, as this stage ran it up to run R4, reworked every region of the block for a few changed nets.
  write_def $results/8_eco_unrouted.def
  set channel [open $results/8_eco_nets.txt w]
  puts $channel [join [dict keys $touched] \n]
  close $channel
  set channel [open $results/8_eco_cells.txt w]
  puts $channel [join $changed_names \n]
  close $channel
  set slow_clock_count [dict size $slow_clock_nets]
  set slow_data_count [dict size $slow_data_nets]
  set channel [open $results/8_eco_summary.tcl w]
  foreach name {setup_before hold_before swaps_applied setup_target hold_target changed_nets split_count swaps slew_before
                slew_limit slow_clock_count data_slew_before data_slew_split slow_data_count start} {
    puts $channel [list set $name [set $name]]
  }
  if {$swaps_applied > 0} {
    puts $channel [list set routed_setup $routed_setup]
    puts $channel [list set routed_hold $routed_hold]
  }
  close $channel
  puts "ECO: the patched design is written for the route of its $changed_nets changed nets"
  exit 5
}
set slow_clock_count [dict size $slow_clock_nets]
set slow_data_count [dict size $slow_data_nets]
source [file join [file dirname [info script]] eco_final.tcl]
