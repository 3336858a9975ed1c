source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $results/6_cts.odb
shift_enable_setup_free

set block [ord::get_db_block]
set start [clock seconds]
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
pin_access
# The layer table goes to a report of its own; the router writes the overflow markers only where there are some
set congestion $reports/7_congestion.rpt
if {[catch {tee -file $reports/7_congestion.txt [list global_route -congestion_report_file $congestion -verbose]} message]} {
  write_db $results/7_grt_failed.odb
  error "global route failed: $message (overflow markers in $congestion)"
}

# CLOCK SINK SLEW AND PORT REGISTER SKEW
# Sign-off holds every clock pin to 60 ps of slew at typical, and the registers on port paths to 5% of the
# period (45.5 ps) from their clock's mean latency at every corner. In run F2 one flop hung 89 um from its
# driver on a trunk net (75.5 ps at typical), and the metadata port registers at the east end came 48.5 ps
# late at slow. On global-route parasitics at slow, a clock pin over 60 ps gets a buffer beside it, and a
# port register more than 30 ps late gets the clock buffers of its last two levels one size up.
estimate_parasitics -global_routing
# The router follows the edits below as an incremental route
global_route -start_incremental
set clock_upsize {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_upsize [dict create {*}$clock_upsize]
proc clock_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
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

set buffered 0
set sink_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach pin [clock_sink_pins] {
  if {[slow_slew $pin] <= 60.0} continue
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
  puts [format "GRT: %s at %.1f ps gets a clock buffer" [get_full_name $pin] [slow_slew $pin]]
  incr buffered
}
global_connect

proc port_registers {} {
  set excluded {scan_en test_mode rst_n axi_rst_n clk axi_clk}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $excluded && ![string match scan_in* $name]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} { lappend outputs $port }
  }
  set cells {}
  # Each search's paths are read before the next search, which frees them
  foreach {side ports} [list -from $inputs -to $outputs] {
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
      if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
      if {[string match SDFH* [get_property $cell ref_name]]} { dict set cells [get_full_name $cell] 1 }
    }
  }
  return [lmap name [dict keys $cells] { get_pins $name/CLK }]
}
set port_pins [port_registers]
proc port_skew_report {label} {
  global port_pins
  set late {}
  foreach clock {clk axi_clk} {
    set mean [mean_clock_arrival $clock slow]
    set worst 0.0
    set count 0
    foreach pin $port_pins {
      if {$clock ni [lmap object [get_property $pin clocks] { get_property $object name }]} continue
      set arrival [get_property $pin arrival_max_rise]
      incr count
      set worst [expr {max($worst, abs($arrival - $mean))}]
      if {$arrival - $mean > 30.0} { lappend late $pin }
    }
    puts [format "GRT: %s, %s port registers: %d, worst %.1f ps from the mean of %.1f ps at slow" $label $clock $count $worst $mean]
  }
  return $late
}
# Each clock buffer of the late registers' last two levels goes one size up, once
set drivers {}
foreach pin [port_skew_report "before clock repair"] {
  set driver [clock_driver $pin]
  for {set level 0} {$level < 2 && $driver ne ""} {incr level} {
    set inst [$driver getInst]
    if {![dict exists $clock_upsize [[$inst getMaster] getName]]} break
    dict set drivers [$inst getName] $inst
    set driver [clock_driver [get_pins [$inst getName]/A]]
  }
}
set upsized 0
dict for {name inst} $drivers {
  set bigger [dict get $clock_upsize [[$inst getMaster] getName]]
  if {$bigger ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $bigger]
    incr upsized
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_clock.rpt
estimate_parasitics -global_routing
set over 0
foreach pin [clock_sink_pins] {
  if {[slow_slew $pin] > 60.0} { incr over }
}
puts "GRT: $buffered clock pins buffered and $upsized clock buffers upsized; $over clock pins still over 60 ps at slow"
port_skew_report "after clock repair"

# REPAIR ON GLOBAL ROUTE PARASITICS
estimate_parasitics -global_routing
puts [format "GRT: before repair, setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
# The slew and load limits get a margin of 10%, since the extracted wires of the routed block come out
# longer than global routing estimates
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair_design.rpt

estimate_parasitics -global_routing
# Margins for detailed routing: in run F2 the extracted routed block lost 3.8 ps of setup and 13.2 ps of hold
# at the fast corner against these global-route estimates
repair_timing -setup -setup_margin 8 -repair_tns 100
repair_timing -hold -hold_margin 15 -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_repair_timing.rpt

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
