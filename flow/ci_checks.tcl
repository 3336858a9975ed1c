source [file join [file dirname [info script]] common.tcl]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "CI FAIL: $text"
}

# CONSTRAINTS THAT NAME NOTHING
# Every object query of the SDC must find something, so each query is wrapped for the read
read_db $::env(CI_ODB)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::ci_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::ci_QUERY {*}$args]]
    if {[llength $found] == 0} { fail "SDC query finds nothing: QUERY $args" }
    return $found
  }]
}
read_sdc [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : "$project_root/constraints/ogu_flow.sdc"}]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::ci_$query ::$query
}
source $platform/setRC.tcl

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $reports/ci_check_setup.txt
set setup_report [read [open $reports/ci_check_setup.txt]]
if {[string trim $setup_report] ne ""} {
  fail "check_setup reports:\n$setup_report"
}

# Only the two resets, which the SDC bounds by set_max_delay, have no input delay
check_setup -verbose -no_input_delay > $reports/ci_input_delay.txt
set missing {}
foreach line [split [read [open $reports/ci_input_delay.txt]] "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> port]} { lappend missing $port }
}
set missing [lsort $missing]
if {$missing ne {axi_rst_n rst_n} && $missing ne {}} {
  fail "inputs without set_input_delay: $missing"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY MX R180}} { fail "macro $name is turned to [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != 14} { fail "[llength $macros] macros found, 14 expected" }

# The global placement must legalize around the macros, taps and blockages. The legalized copy is not kept.
if {[catch {detailed_placement} message]} { fail "detailed_placement: $message" }
if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "check_power_grid $net: $message" }
}

# CLOCK GATES
# The RTL's clock gates must survive synthesis and every later stage
set netlist [odb::dbDatabase_create]
odb::read_db $netlist $results/1_synth.odb
proc clock_gates {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}
set synthesized [clock_gates [[$netlist getChip] getBlock]]
set placed [clock_gates $block]
if {$synthesized == 0 || $placed != $synthesized} {
  fail "$placed clock gates placed, $synthesized synthesized"
}

if {[llength $failures]} {
  error "[llength $failures] CI flow checks failed"
}
puts "CI PASS: constraints, endpoints, macros, supplies and $placed clock gates"
