# ROUTE OF THE CHANGED NETS
# Change order 1's nets are routed in a session of their own, read from the patched DEF, in which every
# other routed net is held as special wiring with exactly its segments and vias. The router then routes only
# the changed nets, around the held nets as fixed shapes that it can neither move nor rip up. A detailed
# route of the whole routed design for the same change took 24 minutes an iteration and 25 GB (run R4's
# change order branch, stopped at 329 violations after three iterations); this session took 7 minutes and
# 3.4 GB on 4 threads, with 0 violations (trial T7). Only the changed nets' wiring leaves it: it is spliced
# into the patched DEF by scripts/splice_def_nets.py, so the held nets keep their own wires there.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set change_build $::env(CHANGE1_BUILD)
set change_reports $change_build/reports
file mkdir $change_reports
set start [clock seconds]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $change_build/eco_unrouted.def
set block [ord::get_db_block]
# The constraints name the clock nets, which global route keeps on M4 and above as in the base's route
read_sdc $project_root/constraints/ogu_flow.sdc

set channel [open $change_build/eco_nets.txt]
set to_route [split [string trim [read $channel]] \n]
close $channel
foreach name $to_route {
  if {[$block findNet $name] eq "NULL"} { error "net $name to route is not in the patched design" }
}

# HELD NETS
# Each routed net that the change left alone becomes special, its wire's segments and vias copied one by
# one into special wiring, and loses its regular wire
set held 0
set segments 0
set vias 0
set unrouted {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $to_route [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        incr vias
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr segments
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts [format "ECO1 route: %d nets held as special wiring (%d segments, %d vias), %d nets to route, %d s" \
  $held $segments $vias [llength $to_route] [expr {[clock seconds] - $start}]]
# A net with pins on two cells and no wire in the base would be routed here and then lost by the splice
if {[llength $unrouted]} { error "nets without wires outside the change: [join [lrange $unrouted 0 19] {, }]" }

# ROUTE
routing_layer_adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $change_reports/eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

foreach name $to_route {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "net $name has no wire after the route" }
}
write_def $change_build/eco_routed_nets.def
set channel [open $change_build/eco_route.tcl w]
puts $channel [list set violations $violations]
puts $channel [list set held $held]
close $channel
puts [format "ECO1 route: %d router violations, %d s" $violations [expr {[clock seconds] - $start}]]
