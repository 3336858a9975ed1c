# RESULTS OF CHANGE ORDER 1
# The patched DEF with the changed nets' wiring spliced in (scripts/splice_def_nets.py) becomes the
# revision's database, netlist and parasitics, and the reports of the changed gates' timing are written.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set change_build $::env(CHANGE1_BUILD)
set change_results $change_build/results
set change_reports $change_build/reports
file mkdir $change_results $change_reports

load_stage $change_build/eco_final.def
shift_enable_setup_free

source $change_build/eco_summary.tcl
source $change_build/eco_final_route.tcl
set channel [open $change_build/eco_nets.txt]
set to_route [split [string trim [read $channel]] \n]
close $channel
set block [ord::get_db_block]
source $change_build/cones.tcl
set prefix $cone_instance/
set added {}
foreach name $added_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "added cell $name is not in the spliced design" }
  lappend added $inst
}

# RESULTS
# Written before extraction, which drops the router's patches
write_db $change_results/final.odb
file copy -force $change_build/eco_final.def $change_results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $change_results/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $change_results/final.spef
read_spef -corner slow $change_results/final.spef
read_spef -corner fast $change_results/final.spef

# REPORTS
set report [open $change_reports/eco_change1.txt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}
note $report [format "Base: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $setup_base $hold_base]
note $report [format "Cells added %d, swept %d, loads moved %d, nets rerouted %d, router violations %d" \
  [llength $added] $swept_count $moved_count [llength $to_route] $violations]
note $report [format "Nets held as special wiring in the route: %d; nets rerouted since they crossed a placed cell: %d" $held $rerouted_count]
note $report [format "Route rounds: %d; rule-check markers touching routed nets after the last: %d" $route_rounds $held_markers]
note $report [format "ECO: setup WNS %.1f ps, TNS %.1f ps at slow" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
note $report [format "ECO: hold WNS %.1f ps at fast, %.1f ps at slow" [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
foreach inst $added {
  set output [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "QN"}]
  set pin [get_pins [$inst getName]/$output]
  note $report [format "  %-40s setup %7.1f ps, hold %7.1f ps" [$inst getName] [get_property $pin slack_max] \
    [get_property $pin slack_min]]
}
note $report [format "Run time %d s" [expr {[clock seconds] - $start}]]
close $report
report_checks -path_delay max -scenes slow -through [get_pins ${prefix}change1*/Y] -group_path_count 5 -format full_clock_expanded > $change_reports/eco_setup.txt
report_checks -path_delay min -scenes fast -through [get_pins ${prefix}change1*/Y] -group_path_count 5 -format full_clock_expanded > $change_reports/eco_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $change_reports/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $change_reports/final_hold.txt

if {$violations > 0} {
  puts "ECO1 WARNING: $violations router markers after the ECO ($change_build/eco_final_round1_drc.rpt)"
}
