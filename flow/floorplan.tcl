source [file join [file dirname [info script]] common.tcl]
load_stage $results/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# CORE SIZE
# Utilization counts standard cells and macros over the core, as the placement report does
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

# Die width is four times its height. Every core edge sits 2.16 um inside the die, which keeps the core on
# both the row grid (0.27 um) and the M4 track grid (0.048 um), so macro pins land on tracks.
set margin 2.16
set row_height 0.27
set site_width 0.054
# Die height H from (4H - 2 margin)(H - 2 margin) = core area
set b [expr {10 * $margin}]
set c [expr {4 * $margin * $margin - $core_area}]
set die_height [expr {(($b) + sqrt($b * $b - 16 * $c)) / 8.0}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# Staging banks stand 84 um tall and need a row above them. Where the utilization target gives a shorter
# core, the core takes the banks' height and keeps the 4:1 outline, so utilization falls below its target.
set staging_height 84.0
set minimum_core_height [expr {$staging_height + 2.16}]
if {$core_height < $minimum_core_height} {
  puts [format "WARNING: a %.0f%% core would be %.2f um tall, below the staging banks' %.2f um" \
    $::env(CORE_UTILIZATION) $core_height $minimum_core_height]
  set core_height [expr {ceil($minimum_core_height / $row_height) * $row_height}]
  set core_width [expr {round((4 * ($core_height + 2 * $margin) - 2 * $margin) / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Floorplan: standard cells %.1f um2, macros %.1f um2, target utilization %.0f%%" $cell_area $macro_area $::env(CORE_UTILIZATION)]
puts [format "Floorplan: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, aspect %.2f:1, utilization %.2f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACRO COLUMNS
# From the west: AXI end, staging pair A, centre, staging pair B, metadata end
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set staging_width 16.72
set channel_width 21.6
set west_end 30.0
set east_end 45.0
set operand_width 8.36
set operand_strip 15.12

set pair_a [expr {$core_left + $west_end}]
set meta_x [expr {$core_right - $staging_width}]
set pair_b [expr {$core_right - $east_end - 2 * $staging_width - $channel_width}]
set centre_left [expr {$pair_a + 2 * $staging_width + $channel_width}]
set centre_right $pair_b
set operand_gap [expr {($centre_right - $centre_left - 8 * $operand_width) / 5.0}]
if {$operand_gap < 14.0} {
  error "operand bank gaps of [format %.2f $operand_gap] um are below 14 um; the centre is too narrow"
}
puts [format "Floorplan: staging pair A at %.2f, centre %.2f to %.2f, staging pair B at %.2f, metadata at %.2f, operand gaps %.2f um" \
  $pair_a $centre_left $centre_right $pair_b $meta_x $operand_gap]

proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

# Macros of one kind, ordered by their generate index
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {gen_\w+\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "no generate index in [$inst getName]" }
    lappend found [list $index [$inst getName]]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set staging [macros_of fakeram_256x128]
set metadata [macros_of fakeram7_128x64]
set operand [macros_of fakeregfile_64x64]
if {[llength $staging] != 4 || [llength $metadata] != 2 || [llength $operand] != 8} {
  error "expected 4 staging, 2 metadata and 8 operand macros, found [llength $staging], [llength $metadata] and [llength $operand]"
}

# STAGING BANKS
# Pins of each pair face its channel, so banks 0 and 2 are mirrored to put their pins on the east edge
set pair_a [snap $pair_a $site_width]
set pair_b [snap $pair_b $site_width]
place_macro -macro_name [lindex $staging 0] -location [list $pair_a $core_bottom] -orientation MY
place_macro -macro_name [lindex $staging 1] -location [list [expr {$pair_a + $staging_width + $channel_width}] $core_bottom] -orientation R0
place_macro -macro_name [lindex $staging 2] -location [list $pair_b $core_bottom] -orientation MY
place_macro -macro_name [lindex $staging 3] -location [list [expr {$pair_b + $staging_width + $channel_width}] $core_bottom] -orientation R0

# METADATA BUFFERS
# Stacked against the east edge with their pins facing the decoder. Both have pins on their west edge down to
# its corner, so they stand eight rows (2.16 um) apart: abutting, the lowest pin of buffer 1 lay within M4
# spacing of buffer 0's obstruction, and the router kept that marker through all its iterations (runs F2 and
# F3). The gap is a multiple of the M4 track pitch (0.048 um) as well as of the row, since four rows left
# every pin of buffer 1 off its track. The gap is blocked below.
set meta_x [expr {$core_right - $staging_width}]
set meta_gap [expr {8 * $row_height}]
place_macro -macro_name [lindex $metadata 0] -location [list $meta_x $core_bottom] -orientation R0
place_macro -macro_name [lindex $metadata 1] -location [list $meta_x [expr {$core_bottom + 21.6 + $meta_gap}]] -orientation R0

# OPERAND BANKS
# Back-to-back pairs above the read-port registers, bank 2p with its pins west and bank 2p+1 mirrored
set operand_y [expr {$core_bottom + $operand_strip}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$centre_left + ($pair + 1) * $operand_gap + $pair * 2 * $operand_width}]
  set x [snap $x $site_width]
  place_macro -macro_name [lindex $operand [expr {2 * $pair}]] -location [list $x $operand_y] -orientation R0
  place_macro -macro_name [lindex $operand [expr {2 * $pair + 1}]] -location [list [expr {$x + $operand_width}] $operand_y] -orientation MY
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# GAPS BESIDE MACROS
# Rows in a gap under 14 um get no tap, so every such gap between a macro and the core edge gets a hard
# blockage and loses its rows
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
  if {$core_top - $y2 > 0 && $core_top - $y2 < $minimum_gap} {
    block_gap $x1 $y2 $x2 $core_top
  }
  if {$y1 - $core_bottom > 0 && $y1 - $core_bottom < $minimum_gap} {
    block_gap $x1 $core_bottom $x2 $y1
  }
  if {$core_right - $x2 > 0 && $core_right - $x2 < $minimum_gap} {
    block_gap $x2 $y1 $core_right $y2
  }
  if {$x1 - $core_left > 0 && $x1 - $core_left < $minimum_gap} {
    block_gap $core_left $y1 $x1 $y2
  }
}

# PINS
# North and south pins sit on M5 and west pins on M4, each on its layer's track grid
proc place_edge_pins {names edge from to} {
  set count [llength $names]
  if {$count == 0} { error "no pins to place on the $edge edge between $from and $to" }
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
  set names [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  if {[llength $names] == 0} { error "no port matches $pattern" }
  return $names
}

# Tile link over the centre, metadata link over the metadata end
set tile_pins [concat [port_names smem_tile_valid] [port_names smem_tile_row*] [port_names smem_tile_ready] [port_names smem_tile_data*]]
place_edge_pins $tile_pins north $centre_left $centre_right
place_edge_pins [concat [port_names smem_meta_valid] [port_names smem_meta_ready] [port_names smem_meta_data*]] north \
  [expr {$pair_b + 2 * $staging_width + $channel_width}] $core_right

# Read data under the operand banks, with the clocks, the read address and the scoreboard at the middle
set middle [expr {$die_width / 2.0}]
set read_data [port_names tc_rd_data*]
set first_operand [expr {$centre_left + $operand_gap}]
set last_operand [expr {$centre_right - $operand_gap}]
place_edge_pins [lrange $read_data 0 255] south $first_operand [expr {$middle - 6}]
place_edge_pins [concat [port_names tc_rd_en] [port_names tc_rd_addr*]] south [expr {$middle - 6}] [expr {$middle - 1}]
place_edge_pins {clk axi_clk} south [expr {$middle - 1}] [expr {$middle + 1}]
place_edge_pins [concat [port_names tc_issue_valid] [port_names tc_issue_row*] [port_names tc_release] [port_names tc_online]] south \
  [expr {$middle + 1}] [expr {$middle + 6}]
place_edge_pins [lrange $read_data 256 511] south [expr {$middle + 6}] $last_operand

# AXI slave between the scan inputs and outputs, with the resets and test controls below it
set west_pins [concat [port_names scan_in*] [port_names scan_en] [port_names test_mode] [port_names rst_n] [port_names axi_rst_n] \
  [port_names s_axil_aw*] [port_names s_axil_w*] [port_names s_axil_b*] [port_names s_axil_ar*] [port_names s_axil_r*] [port_names scan_out*]]
place_edge_pins $west_pins west [expr {$core_bottom + 1}] [expr {$core_top - 1}]

# TAPS
# The halo cuts rows 2 um short of every macro edge
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

puts [format "Floorplan: %d instances, %d pins, %d rows" [llength [$block getInsts]] [llength [$block getBTerms]] [llength [$block getRows]]]
write_db $results/2_floorplan.odb
