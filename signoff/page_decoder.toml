# Page decoder partition
include = "signoff/page_decoder.limits.toml"
design = "designs/page_decoder.json"

[files]
synth = "build/page_decoder/synth/page_decoder.v"
def = "build/page_decoder/final/page_decoder.def"
gds = "build/page_decoder/final/page_decoder.gds"

[[mode]]
name = "func"
sdc = ["constraints/page_decoder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/page_decoder.shift.sdc"]

# Partition port budgets: 650 ps of each cycle is left to the top
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"
