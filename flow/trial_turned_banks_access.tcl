set trial $::env(FLOW_BUILD)/trial
read_db $trial/t1_pdn.odb
set block [ord::get_db_block]

# MACROS ONLY
# Pin access of a macro depends on its own shapes, the tracks and the power grid. The standard cells are
# removed so that one pass takes seconds.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}

# PINS FOUND WITHOUT ACCESS
# Each pass stops at the first pin of each unique macro without an access point (DRT-0073). Pins found so far
# are disconnected, which makes the router skip them, and the next pass goes on to the following pin. The
# router works out access once for each set of macros of one master and orientation on the same track
# offsets, and names the first of them, so a pin found is disconnected on every macro of its master and
# orientation.
set found_file $trial/t1_blind.txt
set blind {}
if {[file exists $found_file]} {
  set channel [open $found_file]
  set blind [split [string trim [read $channel]] "\n"]
  close $channel
}
set connected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { dict incr connected [$inst getName] }
  }
}
set blind [lsearch -all -inline -not -exact $blind ""]
foreach pin $blind {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin" }
  $iterm disconnect
}

set_routing_layers -signal M2-M7
set pass_file $trial/t1_access_pass.txt
if {[catch {tee -quiet -file $pass_file {pin_access -verbose 1}} message]} {
  set channel [open $pass_file]
  set new {}
  foreach line [split [read $channel] "\n"] {
    if {![regexp {DRT-0073\] No access point for (\S+)/(\S+) \(} $line -> name term]} continue
    set named [$block findInst $name]
    if {$named eq "NULL"} { error "no instance $name" }
    foreach inst [$block getInsts] {
      if {[$inst getMaster] eq [$named getMaster] && [$inst getOrient] eq [$named getOrient]} {
        lappend new "[$inst getName]/$term"
      }
    }
  }
  close $channel
  if {[llength $new] == 0} { error "pin access failed without naming a pin: $message" }
  set channel [open $found_file a]
  foreach pin $new { puts $channel $pin }
  close $channel
  puts "Access: [llength $new] more pins without an access point, [expr {[llength $blind] + [llength $new]}] so far"
  exit 3
}

# TABLE
# The last pass finished, so every pin still connected has an access point. Pins that the netlist leaves
# open are not routed and not counted.
set table [open $trial/t1_access.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  set pins [expr {[dict exists $connected $name] ? [dict get $connected $name] : 0}]
  set without 0
  foreach pin $blind {
    if {[string first "$name/" $pin] == 0} { incr without }
  }
  set line [format "%-44s %-18s %-6s connected pins %3d  with an access point %3d  without %3d" $name \
    [[$inst getMaster] getName] [$inst getOrient] $pins [expr {$pins - $without}] $without]
  puts $line
  puts $table $line
}
close $table
