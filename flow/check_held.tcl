# MARKERS AROUND ROUTED NETS
# The router does not count corner spacing between a net that it routes and a held net's special wiring
# (trial T7: seven corner-spacing markers in sign-off's routing check, none in the router's own count). This
# session reads the spliced DEF CHECK_DEF as ordinary nets, runs the router's rule check on 20 um tiles
# around the nets of CHECK_NETS, and lists in CHECK_OUT every signal net of a marker that touches one of them.
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set channel [open $::env(CHECK_NETS)]
set routed {}
foreach name [split [string trim [read $channel]] \n] {
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} { error "net $name is not in $::env(CHECK_DEF)" }
  dict set routed $name 1
}
close $channel

# TILES
set tile [expr {20 * $dbu}]
set reach [expr {2 * $dbu}]
set die [$block getDieArea]
set tiles {}
dict for {name value} $routed {
  set box [[$block findNet $name] getTermBBox]
  for {set i [expr {max([$box xMin] - $reach, 0) / $tile}]} {$i <= ([$box xMax] + $reach) / $tile} {incr i} {
    for {set j [expr {max([$box yMin] - $reach, 0) / $tile}]} {$j <= ([$box yMax] + $reach) / $tile} {incr j} { dict set tiles $i,$j 1 }
  }
}

# RULE CHECK
foreach net [$block getNets] { foreach guide [$net getGuides] { odb::dbGuide_destroy $guide } }
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
set step [expr {int(17 * $dbu / 7)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set report [file rootname $::env(CHECK_OUT)].rpt
set listing ""
foreach key [dict keys $tiles] {
  lassign [split $key ,] i j
  set box [list [expr {$i * $tile}] [expr {$j * $tile}] [expr {min(($i + 1) * $tile, [$die xMax])}] [expr {min(($j + 1) * $tile, [$die yMax])}]]
  file delete -force $report.tile
  drt::check_drc -box $box -output_file $report.tile -marker_name held
  if {[file exists $report.tile]} {
    set channel [open $report.tile]
    append listing [read $channel]
    close $channel
  } elseif {[$block findMarkerCategory held] ne "NULL" && [[$block findMarkerCategory held] getMarkerCount] > 0} {
    error "the rule check found markers in tile $key but wrote no report"
  }
}
file delete -force $report.tile
set channel [open $report w]
puts -nonewline $channel $listing
close $channel

# NETS OF THE MARKERS
set marked {}
set markers 0
foreach {entry sources} [regexp -all -inline {srcs: ([^\n]*)} $listing] {
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] { lappend names $name }
  set touches 0
  foreach name $names { if {[dict exists $routed $name]} { set touches 1 } }
  if {!$touches} continue
  incr markers
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "marker on net $name, which the design does not have" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set marked $name 1
  }
}
set channel [open $::env(CHECK_OUT) w]
puts $channel [join [dict keys $marked] \n]
close $channel
puts [format "Held check: %d tiles, %d markers touching routed nets, %d nets to route again" [dict size $tiles] $markers [dict size $marked]]
