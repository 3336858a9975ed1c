# SESSION
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $thread_count

set project_root $::env(PROJECT_ROOT)
set results $::env(FLOW_BUILD)/results
set reports $::env(FLOW_BUILD)/reports
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

# CORNERS
# Slow is SS at 0.63 V and 100 C, fast is FF. The macros have a typical view only, which both corners read.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

proc load_stage {path} {
  global project_root platform
  if {[file extension $path] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} { read_lef $platform/lef/$macro.lef }
    read_def $path
  } else {
    read_db $path
  }

  # DFFHQx4 has no scan twin, and the clock gates come from the RTL
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ* SDFL*}]
  read_sdc $project_root/constraints/ogu_flow.sdc
  source $platform/setRC.tcl

  # The platform gives the M8 and M9 power mesh no resistance, which stops the grid analysis (PSM-0021)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# PORT REFERENCE ON NEW PARASITICS
# The SDC takes the register nearest the mean clock arrival as the reference of every port delay when it is
# read. Read before the parasitics, as in run F5's ECO stage, it picked one about 19 ps early at slow, and the
# stage read +0.7 ps on the operand read address where sign-off, which picks it on extracted wires, found
# -17.0 ps (the same database with the SDC read again after the SPEF reads -18.5 ps). The SDC is therefore
# read again whenever new parasitics are in.
proc reference_ports {} {
  global project_root
  read_sdc $project_root/constraints/ogu_flow.sdc
  shift_enable_setup_free
}

# SCAN ENABLE IN REPAIR
# scan_en is held at 0 in func, and the shift mode times it with 4,000 ps of its 10 ns period. The flow SDC
# leaves it free so that shift paths get hold repair, but its setup at 909 ps would have the repair stages
# spend buffers on 6,000 scan-enable pins that no mode times at that period. Setup from scan_en is therefore
# left out of the repair after the clock tree.
proc shift_enable_setup_free {} {
  set_false_path -setup -from [get_ports scan_en]
}

# GLOBAL-ROUTE CAPACITY
# Global route judges each layer's tracks with the share given here held back. Without any (runs up to R3),
# it filled M2 and M3 at 21% and 17% and left M5 and M7 at 4% and 0.2%; the router's first iteration then
# left about 21,000 violations, nearly all on M2 and M3 beside the cells' pins, and its next two took an
# hour on this machine (run R3: 124 minutes of detailed route). Holding back most of M2 and M3, which also
# carry the pin access, moves the long wires up. The platform's own script holds back 25% of every layer.
proc routing_layer_adjustments {} {
  source [file join $::env(PROJECT_ROOT) flow layer_adjustments.tcl]
  dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
}

# SLEW ON EXTRACTED WIRES
proc clock_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
