# Nets of 24 loads or more in a database, with their driver, worst load slew on placement estimates at either
# corner and the box of their pins, most loads first. Used to judge trial T2 at global route.
# Usage: ODB=... PROJECT_ROOT=... FLOW_BUILD=... FLOW_HOME=... openroad -exit -no_init scripts/report_fanout.tcl
source $::env(PROJECT_ROOT)/flow/common.tcl
load_stage $::env(ODB)
set block [ord::get_db_block]
estimate_parasitics -placement
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set n [expr {[llength [$net getITerms]] - 1}]
  if {$n < 24} continue
  set worst 0
  set drv ?
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { set drv [[[$it getInst] getMaster] getName]; continue }
    set pin [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
    set s [expr {max([get_property $pin slew_max_rise],[get_property $pin slew_max_fall])}]
    if {$s > $worst} {set worst $s}
  }
  set box [$net getTermBBox]
  lappend rows [list [$net getName] $n $drv [format %.1f $worst] [format "%.0fx%.0f" [expr {[$box dx]/1000.0}] [expr {[$box dy]/1000.0}]]]
}
if {![llength $rows]} { error "no net of 24 loads or more" }
foreach r [lsort -integer -decreasing -index 1 $rows] { puts "FAN $r" }
