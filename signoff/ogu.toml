include = ["signoff/ogu.limits.toml", "signoff/ogu.power.toml"]
design = "design.json"
# axi_clk is clk divided by two outside the block, with its rising edges on every other clk edge
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ogu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ogu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
# the kit's view without its placeholder energy, so the macro counts at the specification's figure
lib = "build/views/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]
# the kit's view without its placeholder energy, so the macro counts at the specification's figure
lib = "build/views/fakeram7_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
# the kit's view without its placeholder energy, so the macro counts at the specification's figure
lib = "build/views/fakeregfile_64x64.lib"


# MACRO ACCESSES
# The bench proper sees the ports only. This second build of it binds a probe to every staging bank and
# metadata buffer model, and judges when each macro is read and how long a tile beat waits for the banks.
[[extra_bench]]
top = "ogu_tb"
files = ["tb/ogu_tb.sv", "tb/ogu_tb_probes.sv"]
plusargs = [
  "+test=workload +macro_checks",
  "+test=conflict +macro_checks",
  "+test=stream +macro_checks",
  "+test=core_reset +macro_checks",
  "+test=random +case=random2 +seed=2 +macro_checks",
  "+test=write_priority +macro_checks",
  "+test=core_reset_pulse +verilator+rand+reset+2",
  "+test=axi_reset_pulse +verilator+rand+reset+2",
  "+test=coordinate_range",
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, decoded from address bits 11 to 2"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the protection attributes do not change a register access"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[1]", "s_axil_wstrb[3]"]
reason = "no writable field lies in bytes 1 and 3 of any register"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable field uses bits 15 to 8 or 31 to 23 of the write data"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "scan needs only scan_en: every flop is a scan flop or a synchronizer, and every clock gate takes scan_en as its test enable, so test_mode is only held by case analysis in each mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, sampled by two-stage synchronizers for assertion and release; the raw inputs also gate the handshake outputs, which feed no flop"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"
