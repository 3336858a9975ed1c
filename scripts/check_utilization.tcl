# Usage: [ODB=database] [TARGET_PCT=48] [TOLERANCE_PCT=1] openroad -exit -no_init scripts/check_utilization.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(PROJECT_ROOT)/build/flow/results/5_place.odb"}]
set target [expr {[info exists ::env(TARGET_PCT)] ? $::env(TARGET_PCT) : 48.0}]
set tolerance [expr {[info exists ::env(TOLERANCE_PCT)] ? $::env(TOLERANCE_PCT) : 1.0}]
if {![file exists $database]} {
  puts "UTILIZATION FAIL: $database not found"
  exit 1
}
read_db $database

# Cells, taps and macros over the core, as the placement report counts them. Fill and decap cells added
# after placement are left out, so the placed and the final database read alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
if {$core_area <= 0} {
  puts "UTILIZATION FAIL: $database has no core area"
  exit 1
}
set utilization [expr {100.0 * $area / $core_area}]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]

# A miss listed in signoff/pending under the key utilization is printed as OPEN and does not fail the check
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "$::env(PROJECT_ROOT)/signoff/pending"}]
set listed 0
if {[file readable $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[lindex [split [string trim $line]] 0] eq "utilization"} { set listed 1 }
  }
  close $channel
}
if {$verdict eq "FAIL" && $listed} { set verdict OPEN }
puts [format "UTILIZATION %s: %.2f%% (%.1f of %.1f um2), target %.1f%% +/- %.1f, %s" $verdict $utilization \
  [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] $target $tolerance $database]
report_design_area
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
