# Usage: BASE_ODB=... ECO_ODB=... [ECO_CELL_LIMIT=300] openroad -exit scripts/check_eco_cells.tcl
# Standard cells added, removed, resized or moved between the base's final database and the ECO's. Fill and
# decap cells are left out, since the ECO redraws them.
proc fail {message} {
  puts "ECO CELLS FAIL: $message"
  exit 1
}

foreach name {BASE_ODB ECO_ODB} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  if {![file readable $::env($name)]} { fail "$::env($name) not found" }
}
set limit [expr {[info exists ::env(ECO_CELL_LIMIT)] ? $::env(ECO_CELL_LIMIT) : 300}]

proc read_cells {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} { fail "cannot read $path: $message" }
  set chip [$db getChip]
  if {$chip eq "NULL"} { fail "$path holds no design" }
  set cells {}
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  odb::dbDatabase_destroy $db
  return $cells
}

set base [read_cells $::env(BASE_ODB)]
set eco [read_cells $::env(ECO_ODB)]
if {[dict size $base] == 0 || [dict size $eco] == 0} { fail "a database holds no standard cells" }

# COMPARISON
set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} $eco {
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base $name] base_master base_location base_orient
  lassign $cell master location orient status
  if {$status ni {PLACED FIXED LOCKED FIRM COVER}} { fail "$name is not placed ($status)" }
  if {$master ne $base_master} { lappend resized $name }
  if {$location ne $base_location || $orient ne $base_orient} { lappend moved $name }
}
dict for {name cell} $base {
  if {![dict exists $eco $name]} { lappend removed $name }
}
set changed [lsort -unique [concat $added $removed $resized $moved]]

# REPORT
puts [format "Standard cells: %d in the base, %d in the ECO (fill and decap left out)" [dict size $base] [dict size $eco]]
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  puts [format "  %-8s %4d  %s" $label [llength $names] [join [lrange [lsort $names] 0 19] {, }]]
}
if {[llength $changed] > $limit} {
  fail "[llength $changed] cells added, removed, resized or moved, more than $limit"
}
puts "ECO CELLS PASS: [llength $changed] cells added, removed, resized or moved, at most $limit"
