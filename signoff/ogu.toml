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
