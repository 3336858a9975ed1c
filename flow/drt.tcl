source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $results/7_grt.odb
shift_enable_setup_free

set block [ord::get_db_block]
set start [clock seconds]

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/8_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
# Saved at once, since the router's hour is the costliest step to lose
write_db $results/8_route_unfilled.odb

# MACRO PINS
# Every signal pin of a macro must have its net routed. A pin without an access point stops the router
# itself (DRT-0073, trial T1), and the database gives Tcl no count of a pin's access points.
set macro_pins 0
set blind {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr macro_pins
    if {[$net getWire] eq "NULL"} { lappend blind "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}

# ANTENNAS
# The ASAP7 technology file carries no antenna rules, so this check has nothing to find
check_antennas -report_file $reports/8_antennas.txt

# FILL
# Each threshold needs its own fill, since a row takes the implant of the cells beside the gap
set fill_cells {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${master}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $results/8_route.odb

# Extracted after the database is written, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_route.spef

# REPORTS
set report [open $reports/8_route.txt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}
note $report [format "Router violations: %d" $violations]
note $report [format "Macro pins: %d with signal nets, %d on an unrouted net" $macro_pins [llength $blind]]
foreach pin [lrange $blind 0 19] { note $report "  $pin" }
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { incr cells }
}
note $report [format "Cells: %d, run time %d s" $cells [expr {[clock seconds] - $start}]]
close $report

# Router markers left here are rerouted by the ECO stage
if {[llength $blind] > 0 || ![$block designIsRouted 1]} {
  error "routing is not complete: [llength $blind] macro pins on unrouted nets"
}
