source [file join [file dirname [info script]] common.tcl]
load_stage $results/5_place.odb
set trial $::env(FLOW_BUILD)/trial
file mkdir $trial

# PLACED TIMING
# Ideal clocks, as the placement stage judges
estimate_parasitics -placement
puts [format "Trial: placed setup WNS %.1f ps, TNS %.1f ps at slow" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]

# PIN ACCESS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
routing_layer_adjustments
if {[catch {tee -file $trial/t18_pin_access.txt {pin_access -verbose 1}} message]} {
  puts "Trial: pin access failed: $message"
} else {
  puts "Trial: pin access found an access point for every connected pin"
}

# GLOBAL ROUTE
set congestion $trial/t18_congestion.rpt
if {[catch {tee -file $trial/t18_grt.txt [list global_route -congestion_report_file $congestion -verbose]} message]} {
  write_db $trial/t18_grt_failed.odb
  error "global route failed: $message"
}
estimate_parasitics -global_routing
puts [format "Trial: global-route setup WNS %.1f ps, TNS %.1f ps at slow" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
write_db $trial/t18_grt.odb
