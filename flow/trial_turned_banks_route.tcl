# Read without the timing libraries. With them, the global router's clock-net lookup in the timer crashed
# (signal 11) on the nets removed below.
set trial $::env(FLOW_BUILD)/trial
set_thread_count $::env(THREADS)
read_db $trial/t1_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE OF THE BANK NETS
# Every net on a staging bank pin except the clock, with the rest of the netlist removed, so that the router
# starts in seconds. Run under the detailed-route lock.
set bank_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getName] eq "clk"} continue
    dict set bank_nets [$net getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $bank_nets [$net getName]]} { odb::dbNet_destroy $net }
}
puts "Trial: [dict size $bank_nets] bank nets kept for detailed routing"
global_route
if {[catch {tee -file $trial/t1_drt.txt {detailed_route -droute_end_iter 1 -verbose 1}} message]} {
  puts "Trial: detailed route of the bank nets failed: $message"
} else {
  puts "Trial: detailed route of the bank nets finished with [drt::detailed_route_num_drvs] violations"
}
