set project_root [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : [file normalize [file dirname [info script]]/..]}]
set ::env(PROJECT_ROOT) $project_root
if {![info exists ::env(FLOW_BUILD)]} { set ::env(FLOW_BUILD) $project_root/build/flow }
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(FLOW_BUILD)/results/final.odb"}]
if {![file exists $database]} {
  puts "HOLD BUFFERS FAIL: $database not found"
  exit 1
}
source $project_root/flow/common.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ENDPOINT CLASSES
# Each row is a class, the cells it applies to (macro master or register cell) and its pins. A pin that a
# hold buffer reaches and no row names stops the report.
set classes {
  {"staging bank address"        fakeram_256x128   {addr_in*}}
  {"staging bank write data"     fakeram_256x128   {wd_in*}}
  {"staging bank enables"        fakeram_256x128   {ce_in we_in}}
  {"metadata buffer address"     fakeram7_128x64   {addr_in*}}
  {"metadata buffer write data"  fakeram7_128x64   {wd_in*}}
  {"metadata buffer enables"     fakeram7_128x64   {ce_in we_in}}
  {"operand bank address"        fakeregfile_64x64 {raddr_in* waddr_in*}}
  {"operand bank write data"     fakeregfile_64x64 {wdata_in*}}
  {"operand bank write mask"     fakeregfile_64x64 {wmask_in*}}
  {"operand bank enables"        fakeregfile_64x64 {wen_in ren_in}}
  {"scan input (SI)"             SDFH*             {SI}}
  {"scan enable (SE)"            SDFH*             {SE}}
  {"flop D"                      {SDFH* DFF*}      {D}}
  {"clock-gate enable"           ICG*              {ENA}}
  {"clock-gate test enable"      ICG*              {SE}}
  {"output port"                 PORT              {*}}
}

proc endpoint_class {master pin} {
  foreach row $::classes {
    lassign $row name masters pins
    foreach master_pattern $masters {
      if {![string match $master_pattern $master]} continue
      foreach pin_pattern $pins {
        if {[string match $pin_pattern $pin]} { return $name }
      }
    }
  }
  return ""
}

# HOLD BUFFERS
# repair_timing -hold names its buffers hold<N>, and a delay cell from the kit is counted wherever it stands
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
    dict set hold_buffers [$inst getName] $inst
  }
}
if {[dict size $hold_buffers] == 0} {
  puts "HOLD BUFFERS FAIL: no hold buffers (hold<N> or HB*) in $database"
  exit 1
}

# Registers, latches and clock gates are the cells with a clock pin
set registers {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} { dict set registers [$cell getName] 1 }
    }
  }
}
# The walk recurses once a logic level
interp recursionlimit {} 100000

# FORWARD WALK
# The walk passes through buffers and any other combinational cell, and stops at macro pins, register
# inputs and output ports.
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Endpoints are kept per net, since the cones of a chain's buffers and of neighbouring chains overlap
set errors {}
set reached {}
set open_nets {}
proc net_endpoints {net} {
  global registers errors reached open_nets
  set name [$net getName]
  if {[dict exists $reached $name]} { return [dict get $reached $name] }
  if {[dict exists $open_nets $name]} {
    lappend errors "net $name lies on a combinational loop"
    return {}
  }
  dict set open_nets $name 1
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set class [endpoint_class PORT [$bterm getName]]
    if {$class eq ""} { lappend errors "net $name reaches port [$bterm getName], which has no class" }
    dict set found [$bterm getName] $class
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] isBlock] || [dict exists $registers $master]} {
      set class [endpoint_class $master $pin]
      if {$class eq ""} { lappend errors "net $name reaches [$load getName]/$pin ($master), which has no class" }
      dict set found [$load getName]/$pin $class
    } else {
      foreach output [output_nets $load] { set found [dict merge $found [net_endpoints $output]] }
    }
  }
  dict unset open_nets $name
  dict set reached $name $found
  return $found
}

proc walk {inst} {
  global errors
  set found {}
  set nets [output_nets $inst]
  if {[llength $nets] == 0} { lappend errors "[$inst getName] drives no net" }
  foreach net $nets { set found [dict merge $found [net_endpoints $net]] }
  if {[dict size $found] == 0} { lappend errors "[$inst getName] reaches no endpoint" }
  return $found
}

# A buffer whose endpoints fall in several classes is counted once, under the combination
set per_class {}
set buffer_endpoints {}
dict for {name inst} $hold_buffers {
  set endpoints [walk $inst]
  set key [join [lsort -unique [dict values $endpoints]] " + "]
  dict lappend per_class $key $inst
  dict set buffer_endpoints $name $endpoints
  dict for {pin class} $endpoints { dict set endpoint_class $pin $class }
}
if {[llength $errors]} {
  foreach error [lrange $errors 0 19] { puts "HOLD BUFFERS ERROR: $error" }
  puts "HOLD BUFFERS FAIL: [llength $errors] endpoints of hold buffers have no class in $database"
  exit 1
}

# LEAKAGE AT THE SLOW CORNER
# report_power gives it per instance only, so its listing is read back from a file
set listing [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] hold_power_[pid].txt]
report_power -instances [get_cells [dict keys $hold_buffers]] -corner slow -digits 6 > $listing
set channel [open $listing]
set leakage {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$} $line -> internal switching leak total name]} {
    dict set leakage $name $leak
  }
}
close $channel
file delete $listing
if {[dict size $leakage] != [dict size $hold_buffers]} {
  puts "HOLD BUFFERS FAIL: leakage read for [dict size $leakage] of [dict size $hold_buffers] hold buffers"
  exit 1
}

# REPORT
proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
set endpoint_count {}
dict for {pin class} $endpoint_class { dict incr endpoint_count $class }

puts [format "Hold buffers in %s" $database]
puts [format "%-58s %8s %10s %12s %10s" Class Buffers "Area um2" "Leakage nW" Endpoints]
set total_count 0
set total_area 0.0
set total_leakage 0.0
foreach {key insts} [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $per_class] {
  set area 0.0
  set leak 0.0
  foreach inst $insts {
    set area [expr {$area + [area_um2 $inst]}]
    set leak [expr {$leak + [dict get $leakage [$inst getName]]}]
  }
  set endpoints [expr {[string first " + " $key] < 0 ? [dict get $endpoint_count $key] : "-"}]
  puts [format "%-58s %8d %10.2f %12.1f %10s" $key [llength $insts] $area [expr {$leak * 1e9}] $endpoints]
  incr total_count [llength $insts]
  set total_area [expr {$total_area + $area}]
  set total_leakage [expr {$total_leakage + $leak}]
}
puts [format "%-58s %8d %10.2f %12.1f %10d" Total $total_count $total_area [expr {$total_leakage * 1e9}] [dict size $endpoint_class]]

set masters {}
dict for {name inst} $hold_buffers { dict incr masters [[$inst getMaster] getName] }
puts "Masters: [join [lsort -stride 2 -index 1 -integer -decreasing $masters] {, }]"

# Every buffer with each endpoint that it reaches, for slack studies
if {[info exists ::env(ENDPOINTS)]} {
  set channel [open $::env(ENDPOINTS) w]
  dict for {name endpoints} $buffer_endpoints {
    dict for {pin class} $endpoints { puts $channel "$name\t$pin\t$class" }
  }
  close $channel
}
