set odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$::env(FLOW_BUILD)/results/5_place.odb"}]
read_db $odb
set block [ord::get_db_block]
# Rectangles for flow/picture.py. Registers keep their unit's name and are coloured by unit.
set out [open $::env(FLOW_BUILD)/reports/5_place_shapes.txt w]
proc shape {layer box} {
  puts $::out "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

shape die [$block getDieArea]
shape core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    shape macro [$inst getBBox]
  } elseif {[string match TAPCELL* $master]} {
    continue
  } elseif {[regexp {^(u_[a-z]+)} [$inst getName] -> unit]} {
    shape $unit [$inst getBBox]
  } else {
    shape other [$inst getBBox]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { shape fence $box }
}
foreach blockage [$block getBlockages] { shape blockage [$blockage getBBox] }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] { shape pin [$bpin getBBox] }
}
close $out
