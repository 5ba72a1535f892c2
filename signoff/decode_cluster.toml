# Decode cluster top, base and narrow revisions
include = "signoff/decode_cluster.limits.toml"
name = "decode_cluster-$revision"
design = "designs/decode_cluster.json"

[vars]
revision = "base"

[files]
synth = "build/decode_cluster/$revision/synth/decode_cluster.v"
def = "build/decode_cluster/$revision/final/decode_cluster.def"
gds = "build/decode_cluster/$revision/final/decode_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/decode_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decode_cluster.shift.sdc"]

# Scan ports in functional mode, held by case analysis but still given a budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "page_decoder"
lef = "build/page_decoder/views/page_decoder.lef"
gds = "build/page_decoder/final/page_decoder.gds"
lib = { slow = "build/page_decoder/views/page_decoder_SS.lib", typical = "build/page_decoder/views/page_decoder_TT.lib", fast = "build/page_decoder/views/page_decoder_FF.lib" }

# Scan flops of the top are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the top's own scan outputs low"
