# Each corner's timing view is written in a session of its own: with both corners loaded, the fast view
# takes the slow clock-to-output delays and hides hold misses at the level above.
set project_root $::env(PROJECT_ROOT)
set results $::env(FLOW_BUILD)/results
set views $::env(FLOW_BUILD)/views
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
file mkdir $views

# LIBRARIES OF ONE CORNER
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${suffix}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ROUTED DESIGN
read_db $results/final.odb
set ::clock_tree_built 1
# The constraints are read without their driving cells, since the timing model would count the driving
# cell's delay into every arc from an input and the level above times its own drivers
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $project_root/constraints/ogu_func.sdc
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
read_spef $results/final.spef

# VIEWS
write_timing_model -library_name ogu_$corner -cell_name ogu $views/ogu_$corner.lib
# ASAP7 has one set of extraction rules, so the parasitics of every corner are the same extraction
file copy -force $results/final.spef $views/ogu_$corner.spef
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ogu.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/ogu.v
  file copy -force $results/final.gds $views/ogu.gds
  foreach mode {func shift} {
    file copy -force $project_root/constraints/ogu_$mode.sdc $views/ogu_$mode.sdc
  }
  file copy -force $project_root/constraints/ogu_flow.sdc $views/ogu_flow.sdc
}
puts "Views of corner $corner written to $views"
