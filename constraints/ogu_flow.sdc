# CLOCKS
create_clock -name clk -period 909 [get_ports clk]

# axi_clk is clk divided by two outside the block, with its rising edges on every other clk edge, so the two are
# timed together as related clocks and every crossing between them is an ordinary single-cycle path
create_clock -name axi_clk -period 1818 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# BOUNDARY CELLS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have typical views only, so they carry a 10% derate at every corner
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# NORTH LINKS ON CLK
set north_inputs [get_ports -filter "direction == input" smem_*]
set north_outputs [get_ports -filter "direction == output" smem_*]
set_input_delay {*}$core_clock -max 410 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 410 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# SOUTH READ PORT AND SCOREBOARD ON CLK
set south_inputs [get_ports -filter "direction == input" tc_*]
set south_outputs [get_ports -filter "direction == output" tc_*]
set_input_delay {*}$core_clock -max 320 $south_inputs
set_input_delay {*}$core_clock -min 0 $south_inputs
set_output_delay {*}$core_clock -max 455 $south_outputs
set_output_delay {*}$core_clock -min 0 $south_outputs

# WEST AXI4-LITE ON AXI_CLK
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axi_clock -max 900 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 900 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# WEST TEST PORTS ON CLK
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max [expr {0.4 * 909}] $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * 909}] $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs

# WEST RESETS
# rst_n changes at any time and is sampled by its synchronizer for assertion and release, so it has no cycle
# budget. Its wire to the synchronizer and the reset gating of the handshake outputs is bounded to one core period instead.
# The synchronizer's first stage is a data pin, which the timer takes as unconstrained unless the port has
# a clock. The bound below replaces the cycle budget that this delay would give.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# A bound to an output port has that port's output delay taken off, so the gated handshake outputs get the
# core period plus their output delay, which leaves the 909 ps to the port itself.
set_max_delay -ignore_clock_latency [expr {909 + 410}] -from [get_ports rst_n] -to [get_ports {smem_tile_ready smem_meta_ready}]
set_max_delay -ignore_clock_latency [expr {909 + 455}] -from [get_ports rst_n] -to [get_ports {tc_issue_valid tc_online}]
# A hold check on rst_n has no meaning because it never meets a clock edge in a fixed relation.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n changes at any time and is sampled by the AXI synchronizer, so its wire is bounded to one
# core period, the shorter of the two periods, in place of a cycle budget.
set_input_delay {*}$axi_clock 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports axi_rst_n]
# The gated AXI outputs get the core period plus their 900 ps output delay, as for rst_n above
set_max_delay -ignore_clock_latency [expr {909 + 900}] -from [get_ports axi_rst_n] -to [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid}]
# A hold check on axi_rst_n has no meaning because it never meets a clock edge in a fixed relation.
set_false_path -hold -from [get_ports axi_rst_n]
