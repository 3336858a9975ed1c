source [file join [file dirname [info script]] common.tcl]
load_stage $results/5_1_global.odb

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# REPAIR
# The bank select's cells are legalized into their fence first, since that move alone cost the pick loop
# 85 ps after repair in runs F2 and F3 (the reservation inverter ended up driving its fan-out from the fence)
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
puts [format "Place: setup WNS at slow after repair %.1f ps" [sta::worst_slack -max -corner slow]]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report [open $reports/5_place.txt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}
set cells 0
set taps 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]]} { incr taps; continue }
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
note $report [format "Cells: %d placed standard cells, %d taps and end caps, %.1f%% SLVT" $cells $taps [expr {100.0 * $slvt / $cells}]]
note $report [format "Utilization: %.1f%% of the core (cells, taps and macros)" [expr {100.0 * $area / [$core dx] / [$core dy]}]]
note $report [format "Setup at slow: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded > $reports/5_place_setup.txt
global_connect
write_db $results/5_place.odb

# The flow leaves the scan enable free, so this is the functional view of the same placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
note $report [format "Setup at slow with scan_en and test_mode at 0: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
close $report
