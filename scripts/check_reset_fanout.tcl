# Usage: ODB=database openroad -exit -no_init scripts/check_reset_fanout.tcl
# A raw reset port may reach only the data input of its synchronizer's first stage and the gates on the
# handshake outputs. Anything else would see the reset change between clock edges.
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "RESET FANOUT FAIL: no database (set ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# ALLOWED SINKS
set allowed_outputs {
  rst_n {smem_tile_ready smem_meta_ready tc_issue_valid tc_online}
  axi_rst_n {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}
}
set first_stage {rst_n *u_core_reset_sync*stage1* axi_rst_n *u_axi_reset_sync*stage1*}

proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]}]
}

set failures {}

# NO ASYNCHRONOUS SET OR CLEAR
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![sequential $master]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {RESETN SETN RESET SET CLR PRE} && [$iterm getNet] ne "NULL"} {
      lappend failures "[$inst getName] ([$master getName]) has its asynchronous pin $pin connected"
    }
  }
}

# FANOUT OF EACH RAW RESET
dict for {port outputs} $allowed_outputs {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "port $port not found or unconnected"
    continue
  }
  set seen {}
  set pending [list [$bterm getNet]]
  set stage_pins 0
  set output_ports {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach sink [$net getBTerms] {
      if {[$sink getIoType] ne "OUTPUT"} continue
      if {[$sink getName] in $outputs} {
        lappend output_ports [$sink getName]
      } else {
        lappend failures "$port reaches output port [$sink getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set where "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[sequential $master]} {
        if {[string match [dict get $first_stage $port] [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
          incr stage_pins
        } else {
          lappend failures "$port reaches $where ([$master getName])"
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  puts [format "%s: %d first-stage data pins, outputs %s" $port $stage_pins [lsort -unique $output_ports]]
  if {$stage_pins != 1} { lappend failures "$port reaches $stage_pins synchronizer first stages, expected 1" }
}

if {[llength $failures]} {
  foreach line [lrange $failures 0 29] { puts "  $line" }
  puts "RESET FANOUT FAIL: [llength $failures] items"
  exit 1
}
puts "RESET FANOUT PASS"
