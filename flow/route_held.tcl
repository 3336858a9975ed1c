# ROUTE OF CHANGED NETS WITH THE OTHERS HELD
# The nets listed in ROUTE_NETS are routed in a session of their own, read from the patched DEF ROUTE_IN, in
# which every other routed net is held as special wiring with exactly its segments, vias and patches. The
# router then routes only those nets, around the held nets as fixed shapes that it can neither move nor rip
# up. A detailed route of the whole routed design for change order 1 took 24 minutes an iteration and 25 GB
# (run R4's change order branch, stopped at 329 violations after three iterations); this session took 7
# minutes and 4.8 GB on 4 threads (trial T7). Only the routed nets' wiring leaves it, in ROUTE_OUT, which
# scripts/splice_def_nets.py puts into the patched DEF, so the held nets keep their own wires there.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set start [clock seconds]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
read_def $::env(ROUTE_IN)
set block [ord::get_db_block]
# The constraints name the clock nets, which global route keeps on M4 and above as in the base's route
read_sdc $project_root/constraints/ogu_flow.sdc

set channel [open $::env(ROUTE_NETS)]
set to_route [split [string trim [read $channel]] \n]
close $channel
set routing {}
foreach name $to_route {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name to route is not in the patched design" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set routing $name 1
}

# PATCHES
# The wire iterator leaves out the router's patches (DEF RECT), so they are read from the DEF itself
set patches {}
set channel [open $::env(ROUTE_IN)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*- (\S+)} $line -> net_name]} continue
  if {[regexp {(?:NEW|ROUTED) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx1 dy1 dx2 dy2]} {
    dict lappend patches $net_name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  } elseif {[string match "* RECT *" $line]} {
    error "unread patch of net $net_name: $line"
  }
}
close $channel

# CELLS THAT THE CHANGE PLACED
# A new, moved or resized cell can stand under a wire that was laid before it was placed, and its M1 and M2
# pins and obstructions then short that wire (trial T7: two shorts in sign-off's LVS). Nets with a shape on
# M1 or M2, or a via to them, within 0.2 um of such a cell are routed again with the listed nets. The cells'
# boxes are binned on a 5 um grid.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set reach [expr {int(0.2 * $dbu)}]
set cell_bins {}
set placed_cells 0
if {[info exists ::env(ROUTE_CELLS)] && $::env(ROUTE_CELLS) ne ""} {
  set channel [open $::env(ROUTE_CELLS)]
  foreach name [split [string trim [read $channel]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "cell $name of ROUTE_CELLS is not in the patched design" }
    set box [$inst getBBox]
    set cell_box [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    lassign $cell_box x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} { dict lappend cell_bins $i,$j $cell_box }
    }
    incr placed_cells
  }
  close $channel
}
proc covers_placed_cell {x1 y1 x2 y2} {
  global cell_bins bin
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![dict exists $cell_bins $i,$j]} continue
      foreach cell_box [dict get $cell_bins $i,$j] {
        lassign $cell_box cx1 cy1 cx2 cy2
        if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} { return 1 }
      }
    }
  }
  return 0
}

# HELD NETS
# Each routed net that the change left alone becomes special, its wire's segments, vias and patches copied
# one by one into special wiring, and loses its regular wire
set held 0
set segments 0
set vias 0
set patch_count 0
set unrouted {}
set rerouted {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $routing [$net getName]]} {
    dict unset patches [$net getName]
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
    continue
  }
  set shapes {}
  set near_cell 0
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set low [[$via getBottomLayer] getName]
        lappend shapes [list via $via $box]
      } else {
        set low [[$shape getTechLayer] getName]
        lappend shapes [list rect [$shape getTechLayer] $box]
      }
      if {$placed_cells && $low in {M1 M2} && [covers_placed_cell {*}$box]} { set near_cell 1 }
    }
  }
  set net_patches [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
  dict unset patches [$net getName]
  foreach patch $net_patches {
    if {$placed_cells && [lindex $patch 0] in {M1 M2} && [covers_placed_cell {*}[lrange $patch 1 4]]} { set near_cell 1 }
  }
  if {$near_cell} {
    lappend rerouted [$net getName]
    odb::dbWire_destroy $wire
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach entry $shapes {
    lassign $entry kind object box
    if {$kind eq "via"} {
      set via_box [$object getBBox]
      odb::dbSBox_create $special_wire $object [expr {[lindex $box 0] - [$via_box xMin]}] [expr {[lindex $box 1] - [$via_box yMin]}] NONE
      incr vias
    } else {
      odb::dbSBox_create $special_wire $object {*}$box NONE
      incr segments
    }
  }
  foreach patch $net_patches {
    set layer [[ord::get_db_tech] findLayer [lindex $patch 0]]
    if {$layer eq "NULL"} { error "patch of net [$net getName] on unknown layer [lindex $patch 0]" }
    odb::dbSBox_create $special_wire $layer {*}[lrange $patch 1 4] NONE
    incr patch_count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if {[dict size $patches]} { error "patches of [dict size $patches] nets that the design does not name: [lrange [dict keys $patches] 0 9]" }
set to_route [concat $to_route $rerouted]
puts [format "Route: %d nets held as special wiring (%d segments, %d vias, %d patches), %d nets to route, %d of them over the %d placed cells, %d s" \
  $held $segments $vias $patch_count [llength $to_route] [llength $rerouted] $placed_cells [expr {[clock seconds] - $start}]]
# A net with pins on two cells and no wire in the base would be routed here and then lost by the splice
if {[llength $unrouted]} { error "nets without wires outside the change: [join [lrange $unrouted 0 19] {, }]" }

# ROUTE
routing_layer_adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -verbose
# A violation against held wiring that the router cannot clear stays through every later iteration (trial
# T8: 4 violations from the 6th iteration to the 25th, when it was stopped), so the route stops at 16 and
# the clean-up rounds of flow/route_held.sh release the held nets of what is left
detailed_route -output_drc [file rootname $::env(ROUTE_OUT)]_drc.rpt -droute_end_iter 16 -verbose 1
set violations [drt::detailed_route_num_drvs]

foreach name $to_route {
  if {[[$block findNet $name] getWire] eq "NULL"} { error "net $name has no wire after the route" }
}
write_def $::env(ROUTE_OUT)
set channel [open [file rootname $::env(ROUTE_OUT)]_rerouted.txt w]
puts $channel [join $rerouted \n]
close $channel
set channel [open [file rootname $::env(ROUTE_OUT)].tcl w]
puts $channel [list set violations $violations]
puts $channel [list set held $held]
puts $channel [list set rerouted_count [llength $rerouted]]
close $channel
puts [format "Route: %d router violations, %d s" $violations [expr {[clock seconds] - $start}]]
