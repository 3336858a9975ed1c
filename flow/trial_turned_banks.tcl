source [file join [file dirname [info script]] common.tcl]
load_stage $results/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }
set trial $::env(FLOW_BUILD)/trial
file mkdir $trial

# CORE SIZE
# The floorplan stage's arithmetic, without its raise of the core to the upright banks' height
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set margin 2.16
set row_height 0.27
set site_width 0.054
set b [expr {10 * $margin}]
set c [expr {4 * $margin * $margin - $core_area}]
set die_height [expr {(($b) + sqrt($b * $b - 16 * $c)) / 8.0}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
# The core keeps the 2.16 um margins on the south and west. The die edges are rounded up to the 0.048 um
# track grid that the edge pins are placed on, and the die stays exactly 4:1.
set die_height [expr {ceil(($core_height + 2 * $margin) / 0.048 - 1e-6) * 0.048}]
set die_width [expr {4 * $die_height}]
if {$core_width + 2 * $margin > $die_width} { error "core of [format %.3f $core_width] um is wider than the 4:1 die allows" }
puts [format "Trial: standard cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), aspect %.3f:1, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {$die_width / $die_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$die_width * $die_height > 27900.0} {
  error "die of [format %.1f [expr {$die_width * $die_height}]] um2 is above 27,900 um2"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {gen_\w+\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "no generate index in [$inst getName]" }
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}
set staging [macros_of fakeram_256x128]
set metadata [macros_of fakeram7_128x64]
set operand [macros_of fakeregfile_64x64]

proc put {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# STAGING BANKS, TURNED
# Each pair is a column of two banks 84 um wide, one flush with the south core edge and one near the north
# edge, both with their pin edge facing the channel between them. R270 puts the pins on the north edge and
# MXR90 on the south edge, both with pin k at x + 0.060 + k 0.288 um. A bank's x is therefore a multiple of
# 0.432 um (site and M5 track grid), which puts every pin on an M5 track. The north bank sits on the 2.16 um
# grid and the south bank 8 nm above the core edge, so that the pins of both lie on M4 tracks as well.
set turned_width 84.0
set turned_height 16.72
set east_end [expr {16.72 + 14.0}]
set pair_a [expr {floor($core_left / 0.432) * 0.432}]
set pair_b [expr {floor(($core_right - $east_end - $turned_width) / 0.432) * 0.432}]
set north_y [expr {floor(($core_top - $turned_height) / 2.16) * 2.16}]
set south_y [expr {$core_bottom + 0.008}]
put [lindex $staging 0] $pair_a $south_y R270
put [lindex $staging 1] $pair_a $north_y MXR90
put [lindex $staging 2] $pair_b $south_y R270
put [lindex $staging 3] $pair_b $north_y MXR90

foreach inst $staging {
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R270" ? [$box yMax] : [$box yMin]}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] != $edge && [$pin yMax] != $edge} { error "[$inst getName] pin [[$iterm getMTerm] getName] is off its pin edge" }
    if {(([$pin xMin] + [$pin xMax]) / 2 - [um 0.012]) % [um 0.048] != 0} { error "[$inst getName] pin [[$iterm getMTerm] getName] is off the M5 tracks" }
    if {(([$pin yMin] + [$pin yMax]) / 2 - [um 0.012]) % [um 0.048] != 0} { error "[$inst getName] pin [[$iterm getMTerm] getName] is off the M4 tracks" }
  }
}

# METADATA BUFFERS
# As the floorplan stage places them: upright against the east edge, pins west, four rows apart
set meta_x [expr {$core_right - 16.72}]
set meta_gap [expr {4 * 0.27}]
put [lindex $metadata 0] $meta_x $core_bottom R0
put [lindex $metadata 1] $meta_x [expr {$core_bottom + 21.6 + $meta_gap}] R0

# OPERAND BANKS
# Back-to-back pairs along the south of the centre, 14 um apart. They stand above the turned banks' top edge,
# so they share no row with a staging bank and their outer gaps open into the staging channels.
set operand_width 8.36
set operand_strip 17.28
set centre_left [expr {$pair_a + $turned_width}]
set centre_right $pair_b
set operand_gap 14.0
set operand_span [expr {8 * $operand_width + 3 * $operand_gap}]
set operand_left [expr {($centre_left + $centre_right - $operand_span) / 2.0}]
set operand_y [expr {$core_bottom + $operand_strip}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [snap [expr {$operand_left + $pair * (2 * $operand_width + $operand_gap)}] $site_width]
  put [lindex $operand [expr {2 * $pair}]] $x $operand_y R0
  put [lindex $operand [expr {2 * $pair + 1}]] [expr {$x + $operand_width}] $operand_y MY
}
puts [format "Trial: staging pairs at x %.3f and %.3f, north banks at y %.2f, centre %.2f to %.2f, operand banks %.2f to %.2f, east channel %.2f um" \
  $pair_a $pair_b $north_y $centre_left $centre_right $operand_left [expr {$operand_left + $operand_span}] \
  [expr {$meta_x - $pair_b - $turned_width}]]

# GAPS BESIDE MACROS
proc block_gap {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um $y1] || [$box yMin] >= [um $y2] || [$box xMax] <= [um $x1] || [$box xMin] >= [um $x2]} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {([um $x1] - $origin_x) / $spacing}]
    set right [expr {([um $x2] - $origin_x + $spacing - 1) / $spacing}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $spacing
    }
    if {$right < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right * $spacing}] $origin_y $orient HORIZONTAL \
        [expr {$sites - $right}] $spacing
    }
  }
}

set minimum_gap 14.0
block_gap $meta_x [expr {$core_bottom + 21.6}] $core_right [expr {$core_bottom + 21.6 + $meta_gap}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {$core_top - $y2 > 0.001 && $core_top - $y2 < $minimum_gap} { block_gap $x1 $y2 $x2 $core_top }
  if {$y1 - $core_bottom > 0.001 && $y1 - $core_bottom < $minimum_gap} { block_gap $x1 $core_bottom $x2 $y1 }
  if {$core_right - $x2 > 0.001 && $core_right - $x2 < $minimum_gap} { block_gap $x2 $y1 $core_right $y2 }
  if {$x1 - $core_left > 0.001 && $x1 - $core_left < $minimum_gap} { block_gap $core_left $y1 $x1 $y2 }
}

# PINS
proc place_edge_pins {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set die [[ord::get_db_block] getDieArea]
  set top [expr {[$die yMax] / double($::dbu)}]
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {0.012 + round(($from + ($i + 0.5) * $step - 0.012) / 0.048) * 0.048}]
    switch $edge {
      north { place_pin -pin_name [lindex $names $i] -layer M5 -location [list $position $top] -pin_size {0.024 0.192} -force_to_die_boundary }
      south { place_pin -pin_name [lindex $names $i] -layer M5 -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      west { place_pin -pin_name [lindex $names $i] -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
  }
}
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

set tile_pins [concat [port_names smem_tile_valid] [port_names smem_tile_row*] [port_names smem_tile_ready] [port_names smem_tile_data*]]
place_edge_pins $tile_pins north $centre_left $centre_right
place_edge_pins [concat [port_names smem_meta_valid] [port_names smem_meta_ready] [port_names smem_meta_data*]] north \
  [expr {$pair_b + $turned_width}] $core_right

set middle [expr {($centre_left + $centre_right) / 2.0}]
set read_data [port_names tc_rd_data*]
place_edge_pins [lrange $read_data 0 255] south $operand_left [expr {$middle - 6}]
place_edge_pins [concat [port_names tc_rd_en] [port_names tc_rd_addr*]] south [expr {$middle - 6}] [expr {$middle - 1}]
place_edge_pins {clk axi_clk} south [expr {$middle - 1}] [expr {$middle + 1}]
place_edge_pins [concat [port_names tc_issue_valid] [port_names tc_issue_row*] [port_names tc_release] [port_names tc_online]] south \
  [expr {$middle + 1}] [expr {$middle + 6}]
place_edge_pins [lrange $read_data 256 511] south [expr {$middle + 6}] [expr {$operand_left + $operand_span}]

# The west pins face channel A, between the turned banks that close the west edge's ends on M1 to M4
set west_pins [concat [port_names scan_in*] [port_names scan_en] [port_names test_mode] [port_names rst_n] [port_names axi_rst_n] \
  [port_names s_axil_aw*] [port_names s_axil_w*] [port_names s_axil_b*] [port_names s_axil_ar*] [port_names s_axil_r*] [port_names scan_out*]]
place_edge_pins $west_pins west [expr {$core_bottom + $turned_height + 1}] [expr {$north_y - 1}]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0
write_db $trial/t1_floorplan.odb

# POWER GRID
# The core grid and the upright macros' grid are the power grid stage's. A turned bank's M4 supply stripes run
# north to south, parallel to the M5 straps, so they are tied by stacked vias straight to the core's M6
# straps that cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name macros -macro -cells {fakeram7_128x64 fakeregfile_64x64} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

define_pdn_grid -name staging -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid staging -layers {M4 M6}

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $trial/t1_pdn.odb

# GLOBAL AND DETAILED PLACEMENT
# Plain placement at the flow's density. The port buffers, scan swap and the read registers held at the pin
# edges of the placement stage are left out.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density [expr {$utilization + 0.15}]
detailed_placement
check_placement
write_db $trial/t1_place.odb

# PIN ACCESS
# The detailed router's pin access stops at the first pin of each unique macro without an access point
# (DRT-0073). Its lines are kept, and the count over every pin is made by flow/trial_turned_banks_access.tcl.
if {[catch {tee -file $trial/t1_pin_access.txt {pin_access -verbose 1}} message]} {
  puts "Trial: pin access failed: $message"
} else {
  puts "Trial: pin access found an access point for every connected pin"
}

# GLOBAL ROUTE
# Without the router's access points, global route works from the pin shapes
set congestion $trial/t1_congestion.rpt
if {[catch {tee -file $trial/t1_grt.txt [list global_route -congestion_report_file $congestion -verbose]} message]} {
  write_db $trial/t1_grt_failed.odb
  error "global route failed: $message"
}
write_db $trial/t1_grt.odb
