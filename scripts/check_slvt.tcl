# Usage: [ODB=database] [LIMIT_PCT=25] openroad -exit -no_init scripts/check_slvt.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(PROJECT_ROOT)/build/flow/results/final.odb"}]
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 25.0}]
if {![file exists $database]} {
  puts "SLVT FAIL: $database not found"
  exit 1
}
read_db $database

# Fill, decap and tap cells have no logic and are not counted
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
if {$cells == 0} {
  puts "SLVT FAIL: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT %s: %d of %d cells (%.2f%%), limit %.2f%%, %s" $verdict $slvt $cells $share $limit $database]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
