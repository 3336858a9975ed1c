# MODE
# Shift holds the test mode high. The scan enable stays free, so that its paths into every scan flop and
# every clock gate's test enable are timed at the shift period, along with the capture paths.
set_case_analysis 1 [get_ports test_mode]

# CLOCKS
# Both clock ports run at the 100 MHz shift rate from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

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
set port_budget [expr {0.4 * 10000}]

# PORTS ON CLK
set core_inputs [get_ports -filter "direction == input" {smem_* tc_* scan_in[*]}]
set core_outputs [get_ports -filter "direction == output" {smem_* tc_* scan_out[*]}]
set_input_delay {*}$core_clock -max $port_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $port_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# SCAN ENABLE
# test_mode is held by case analysis, so its delays only keep the port list complete
set_input_delay {*}$core_clock -max $port_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]

# PORTS ON AXI_CLK
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axi_clock -max $port_budget $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max $port_budget $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# RESETS
# Both resets are held inactive while the chains shift, so that the synchronizers, which are not on a chain,
# keep their outputs. Function times the reset ports.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]
