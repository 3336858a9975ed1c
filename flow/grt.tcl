source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $results/6_cts.odb
shift_enable_setup_free

set block [ord::get_db_block]
set start [clock seconds]
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
routing_layer_adjustments


# CLOCK SINKS HELD IN LEGALIZATION
# A cell that legalization moves puts its nets back into incremental global routing, which lays a clock leaf
# again as a chain through its sinks (run R6: one scheduler leaf at 86 ps at slow against 54 ps when routed
# in one pass). Cells on clock nets are held in place while the repair buffers are legalized around them.
proc hold_clock_cells {status} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus $status }
    }
  }
}

# A clock sink that repair has upsized stays where it was while it is held, and can overlap a neighbour (trial
# T17: one scan flop over a tap cell, which stopped the routing stage's fill check). Only the held cells that
# overlap another cell are let go and legalized again. Releasing every clock cell for that, as run R10 did
# after its last slew repair, can move clock sinks whose leaves global route then lays again, and that stage
# ended at -2.4 ps of hold at the fast corner against +11.7 ps in trial T17 from the same clock-tree database.
proc overlapping_held_cells {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found {}
  dict for {y cells} $rows {
    set reach -1
    set reach_inst NULL
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell left right inst
      if {$left < $reach} {
        foreach candidate [list $inst $reach_inst] {
          if {[$candidate getPlacementStatus] eq "FIRM"} { dict set found [$candidate getName] $candidate }
        }
      }
      if {$right > $reach} {
        set reach $right
        set reach_inst $inst
      }
    }
  }
  return [dict values $found]
}

proc legalize_around_clock_cells {} {
  hold_clock_cells FIRM
  detailed_placement
  set overlapping [overlapping_held_cells]
  foreach inst $overlapping {
    puts "GRT: held clock cell [$inst getName] ([[$inst getMaster] getName]) overlaps a neighbour; legalized again without its hold"
    $inst setPlacementStatus PLACED
  }
  if {[llength $overlapping] > 0} { detailed_placement }
  hold_clock_cells PLACED
  check_placement -verbose
}

# GLOBAL ROUTE
pin_access
# The layer table goes to a report of its own; the router writes the overflow markers only where there are some
set congestion $reports/7_congestion.rpt
if {[catch {tee -file $reports/7_congestion.txt [list global_route -congestion_report_file $congestion -verbose]} message]} {
  write_db $results/7_grt_failed.odb
  error "global route failed: $message (overflow markers in $congestion)"
}

# REPAIR ON GLOBAL ROUTE PARASITICS
estimate_parasitics -global_routing
reference_ports
puts [format "GRT: before repair, setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
# The slew and load limits get a margin of 10%, since the extracted wires of the routed block come out
# longer than global routing estimates
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
legalize_around_clock_cells
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair_design.rpt

estimate_parasitics -global_routing
# Margins for detailed routing: in run F2 the extracted routed block lost 3.8 ps of setup and 13.2 ps of hold
# at the fast corner against these global-route estimates
repair_timing -setup -setup_margin 8 -repair_tns 100
repair_timing -hold -hold_margin 15 -allow_setup_violations
global_route -start_incremental
legalize_around_clock_cells
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair_timing.rpt

# SLEW AND SETUP ON THE LAST ROUTES
# The incremental routes after repair lay some nets slower than the routes that repair judged: in run R7 a
# 90 um net of placement repair lost about 40 ps after the hold repair's legalization (-32.1 ps of setup at
# the stage's end), and in run R6 a net of 8 loads reached 410.9 ps of slew. The stage therefore repairs
# slew once more on the last routes (trial T14 on R7's database: 293.9 to 253.7 ps at worst), and then setup
# by threshold swaps alone, which keep each cell's outline and pins and so need no new route (trial T15:
# -32.1 to +8.3 ps with 2 swaps, hold unchanged). Both trials are in runs/t14_grt_final_repair.rst.
# The slew margin is 30%: in run R9 a 69 um net of two pins driven by an AO21x1 read 247 ps on global route
# and 345 ps extracted (21.1 fF of wire against 15.3 fF estimated), and one net in ten over 20 um long came
# out 20 to 28% above its global-route wire load.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 10
global_route -start_incremental
legalize_around_clock_cells
global_route -end_incremental -congestion_report_file $reports/7_congestion_slew.rpt
estimate_parasitics -global_routing
reference_ports

# HOLD ON THE LAST ROUTES
# The slew repair and its legalization take back part of the hold repair's margin (trial T17: +11.7 ps at
# the fast corner after a 15 ps repair), and the routed block loses another 10 to 14 ps against this
# stage's estimate (runs R7 and R9). Hold is therefore repaired once more to the same margin here.
repair_timing -hold -hold_margin 15 -allow_setup_violations
global_route -start_incremental
legalize_around_clock_cells
global_route -end_incremental -congestion_report_file $reports/7_congestion_hold.rpt
estimate_parasitics -global_routing
reference_ports
global_route -start_incremental
repair_timing -setup -setup_margin 8 -repair_tns 100 -sequence vt_swap
global_route -end_incremental -congestion_report_file $reports/7_congestion_swaps.rpt

# REPORTS
estimate_parasitics -global_routing
set report [open $reports/7_grt.txt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}
note $report [format "Setup at slow: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
note $report [format "Hold: WNS %.1f ps at fast, %.1f ps at slow" [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} { incr cells }
}
note $report [format "Cells: %d, run time %d s" $cells [expr {[clock seconds] - $start}]]
close $report
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/7_grt_setup.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 100000 > $reports/7_grt_setup_end.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/7_grt_hold.txt
write_guides $results/7_route.guide
write_db $results/7_grt.odb
