kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = ["smem_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["tc_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_gather_rows_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: 48% starting utilization of the frozen netlist (4,290 um2 of standard cells
# and 8,213 um2 of macros) in a 4:1 die with 2.16 um core margins gives 27,831 um2; the bound allows for row
# and site rounding of the core
[[goal]]
figure = "die_area_um2"
max = 27900
