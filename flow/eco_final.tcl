# FINAL VIEWS OF THE ECO STAGE
# Sourced at the end of flow/eco.tcl when nothing needs a route. After a route of the changed nets, this
# script runs on its own and reads the spliced DEF, with the figures that flow/eco.tcl handed over.
if {![info exists block]} {
  source [file join [file dirname [info script]] common.tcl]
  set ::clock_tree_built 1
  load_stage $results/8_eco_spliced.def
  shift_enable_setup_free
  set block [ord::get_db_block]
  source $results/8_eco_summary.tcl
  source $results/8_eco_spliced_route.tcl
  set route_needed 1
}

# FINAL VIEWS
# Written before extraction, which drops the router's patches
write_db $results/final.odb
if {$route_needed} {
  file copy -force $results/8_eco_spliced.def $results/final.def
} else {
  write_def $results/final.def
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
reference_ports

# REPORTS
set report [open $reports/8_eco.txt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}
note $report [format "%s: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" [expr {$swaps_applied > 0 ? "After the swaps" : "Routed"}] $setup_before $hold_before]
note $report [format "Nets rerouted by the ECO: %d, router violations after it: %d" $changed_nets $violations]
if {$route_needed} {
  note $report [format "Nets held as special wiring in the route: %d; nets rerouted since they crossed a placed cell: %d" $held $rerouted_count]
  note $report [format "Route rounds: %d; rule-check markers touching routed nets after the last: %d" $route_rounds $held_markers]
}
if {$swaps_applied > 0} {
  note $report [format "Routed (first start): setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $routed_setup $routed_hold]
  note $report [format "Threshold swaps: %d, made by odb on the routed wires; no detailed route" $swaps_applied]
} elseif {$route_needed} {
  note $report [format "Threshold swaps: %d, with other changes; the changed nets routed with the others held" $swaps]
} elseif {[info exists unchanged]} {
  note $report [format "Repair to a setup margin of %.0f ps changed no cell; no detailed route" $setup_target]
} else {
  note $report "No repair: setup at or above its margin, hold met and no router marker on the routed database"
}
set slew_after 0.0
foreach pin [all_registers -clock_pins] { set slew_after [expr {max($slew_after, [clock_pin_slew $pin])}] }
note $report [format "Clock pin slew at slow: %.1f ps routed, %.1f ps final; %d leaf nets over %.0f ps" $slew_before $slew_after $slow_clock_count $slew_limit]
set data_slew_after 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 9} continue
  set data_slew_after [expr {max($data_slew_after, [worst_load_slew $net])}]
}
note $report [format "Load slew on nets of 8 loads or more: %.1f ps routed, %.1f ps final; %d nets over %.0f ps, %d nets split in all" \
  $data_slew_before $data_slew_after $slow_data_count $data_slew_split $split_count]
note $report [format "Final: setup WNS %.1f ps, TNS %.1f ps at slow" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
note $report [format "Final: hold WNS %.1f ps at fast, %.1f ps at slow" [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { incr cells }
}
note $report [format "Cells: %d, run time %d s" $cells [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/8_final_setup.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 100000 > $reports/8_final_setup_end.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/8_final_hold.txt

# A router marker that survives the ECO is left for sign-off's routing check to judge, so that the GDS and
# the sign-off run still show everything else about the block
if {$violations > 0} {
  puts "ECO WARNING: $violations router markers remain after the ECO (results/8_eco_spliced_round1_drc.rpt)"
}
