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

# Views written from the routed partition, one corner a session
[[macro]]
name = "page_decoder"
lef = "build/page_decoder/final_views/page_decoder.lef"
gds = "build/page_decoder/final/page_decoder.gds"
lib = { slow = "build/page_decoder/final_views/page_decoder_SS.lib", typical = "build/page_decoder/final_views/page_decoder_TT.lib", fast = "build/page_decoder/final_views/page_decoder_FF.lib" }
# Whole runs of the partition's own configuration, whatever their output folder
report = "build/signoff/page_decoder*/report.json"

# Scan flops of the top are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the top's own scan outputs low"

# Write data above the widest register field
[[allow]]
what = "unread_input"
names = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field is wider than the 8 decoder bits, so no register reads write data bits 31 to 8"

# Handshakes between apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.ctrl_request", "u_core_status.ctrl_acknowledge", "u_regfile.snapshot_request", "u_core_status.snapshot_acknowledge"]
reason = "request and acknowledge of the four-phase CTRL and snapshot handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ctrl_word"]
to = ["u_core_status.cfg_enable"]
reason = "the CTRL word is held stable from the request until the acknowledge returns, and is taken while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_status.gen_decoder[*].u_pages.snapshot", "u_core_status.gen_decoder[*].u_values.snapshot", "u_core_status.gen_decoder[*].u_errors.snapshot", "u_core_status.snapshot_error_code"]
to = ["u_regfile.copy_pages", "u_regfile.copy_values", "u_regfile.copy_errors", "u_regfile.copy_error_code"]
reason = "the snapshot is taken once for each request and held until the next one, and the copies load through a clock gate that the synchronized acknowledge opens"

# Status levels and events
[[crossing]]
scheme = "synchroniser"
from = ["u_core_status.busy"]
reason = "each decoder's busy level for STATUS, bit by bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_status.error_toggle"]
reason = "each error event flips a toggle, which a two-stage synchronizer carries to the APB side, where an edge detector turns it back into an event"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
reason = "the released core reset, read by STATUS and the handshakes as the core domain's reset level, through a two-stage synchronizer that no reset clears"

# Resets in functional mode
# Scan shift bypasses the reset synchronizers, and the search skips that mode because
# it only shifts the chains, so no test-mode entry is listed.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted at the pin at any time and released through the two-stage synchronizer, whose clear also reaches the first stages of the core reset pipelines and of the APB side's reset level synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["func"]
reason = "asserted at the pin at any time and released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
modes = ["func"]
reason = "the synchronizer's clear puts the register file into reset at once, so that irq falls on the next apb_clk edge. The reset lasts at least 4 apb_clk cycles, which lets every register settle at its reset value, and its release is synchronous."

# Drop analysis on the workload
# Each rail has bumps of 16 um on a 40 um grid, and the VSS grid is offset from the VDD
# grid by 20 um in both directions. Each bump is given as three points on every M9 strap
# of its rail beneath it. Only bumps inside the narrow outline and off the notch are
# listed, so that one list serves both revisions.
# The source lists are written by scripts/power_sources.py.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 7.4, 14], ["M9", 7.4, 20], ["M9", 7.4, 26],
  ["M9", 7.4, 54], ["M9", 7.4, 60], ["M9", 7.4, 66],
  ["M9", 7.4, 94], ["M9", 7.4, 100], ["M9", 7.4, 106],
  ["M9", 7.4, 134], ["M9", 7.4, 140], ["M9", 7.4, 146],
  ["M9", 7.4, 174], ["M9", 7.4, 180], ["M9", 7.4, 186],
  ["M9", 7.4, 214], ["M9", 7.4, 220], ["M9", 7.4, 226],
  ["M9", 7.4, 254], ["M9", 7.4, 260], ["M9", 7.4, 266],
  ["M9", 7.4, 294], ["M9", 7.4, 300], ["M9", 7.4, 306],
  ["M9", 7.4, 334], ["M9", 7.4, 340], ["M9", 7.4, 346],
  ["M9", 7.4, 374], ["M9", 7.4, 380], ["M9", 7.4, 386],
  ["M9", 7.4, 414], ["M9", 7.4, 420], ["M9", 7.4, 426],
  ["M9", 50.6, 14], ["M9", 50.6, 20], ["M9", 50.6, 26],
  ["M9", 50.6, 54], ["M9", 50.6, 60], ["M9", 50.6, 66],
  ["M9", 50.6, 94], ["M9", 50.6, 100], ["M9", 50.6, 106],
  ["M9", 50.6, 134], ["M9", 50.6, 140], ["M9", 50.6, 146],
  ["M9", 50.6, 174], ["M9", 50.6, 180], ["M9", 50.6, 186],
  ["M9", 50.6, 214], ["M9", 50.6, 220], ["M9", 50.6, 226],
  ["M9", 50.6, 254], ["M9", 50.6, 260], ["M9", 50.6, 266],
  ["M9", 50.6, 294], ["M9", 50.6, 300], ["M9", 50.6, 306],
  ["M9", 50.6, 334], ["M9", 50.6, 340], ["M9", 50.6, 346],
  ["M9", 50.6, 374], ["M9", 50.6, 380], ["M9", 50.6, 386],
  ["M9", 50.6, 414], ["M9", 50.6, 420], ["M9", 50.6, 426],
  ["M9", 83, 14], ["M9", 83, 20], ["M9", 83, 26], ["M9", 93.8, 14], ["M9", 93.8, 20], ["M9", 93.8, 26],
  ["M9", 83, 54], ["M9", 83, 60], ["M9", 83, 66], ["M9", 93.8, 54], ["M9", 93.8, 60], ["M9", 93.8, 66],
  ["M9", 83, 94], ["M9", 83, 100], ["M9", 83, 106], ["M9", 93.8, 94], ["M9", 93.8, 100], ["M9", 93.8, 106],
  ["M9", 83, 134], ["M9", 83, 140], ["M9", 83, 146], ["M9", 93.8, 134], ["M9", 93.8, 140], ["M9", 93.8, 146],
  ["M9", 83, 174], ["M9", 83, 180], ["M9", 83, 186], ["M9", 93.8, 174], ["M9", 93.8, 180], ["M9", 93.8, 186],
  ["M9", 83, 214], ["M9", 83, 220], ["M9", 83, 226], ["M9", 93.8, 214], ["M9", 93.8, 220], ["M9", 93.8, 226],
  ["M9", 83, 254], ["M9", 83, 260], ["M9", 83, 266], ["M9", 93.8, 254], ["M9", 93.8, 260], ["M9", 93.8, 266],
  ["M9", 83, 294], ["M9", 83, 300], ["M9", 83, 306], ["M9", 93.8, 294], ["M9", 93.8, 300], ["M9", 93.8, 306],
  ["M9", 83, 334], ["M9", 83, 340], ["M9", 83, 346], ["M9", 93.8, 334], ["M9", 93.8, 340], ["M9", 93.8, 346],
  ["M9", 83, 374], ["M9", 83, 380], ["M9", 83, 386], ["M9", 93.8, 374], ["M9", 93.8, 380], ["M9", 93.8, 386],
  ["M9", 83, 414], ["M9", 83, 420], ["M9", 83, 426], ["M9", 93.8, 414], ["M9", 93.8, 420], ["M9", 93.8, 426],
  ["M9", 126.2, 14], ["M9", 126.2, 20], ["M9", 126.2, 26], ["M9", 137, 14], ["M9", 137, 20], ["M9", 137, 26],
  ["M9", 126.2, 54], ["M9", 126.2, 60], ["M9", 126.2, 66], ["M9", 137, 54], ["M9", 137, 60], ["M9", 137, 66],
  ["M9", 126.2, 94], ["M9", 126.2, 100], ["M9", 126.2, 106], ["M9", 137, 94], ["M9", 137, 100], ["M9", 137, 106],
  ["M9", 126.2, 134], ["M9", 126.2, 140], ["M9", 126.2, 146], ["M9", 137, 134], ["M9", 137, 140], ["M9", 137, 146],
  ["M9", 126.2, 174], ["M9", 126.2, 180], ["M9", 126.2, 186], ["M9", 137, 174], ["M9", 137, 180], ["M9", 137, 186],
  ["M9", 126.2, 214], ["M9", 126.2, 220], ["M9", 126.2, 226], ["M9", 137, 214], ["M9", 137, 220], ["M9", 137, 226],
  ["M9", 126.2, 254], ["M9", 126.2, 260], ["M9", 126.2, 266], ["M9", 137, 254], ["M9", 137, 260], ["M9", 137, 266],
  ["M9", 126.2, 294], ["M9", 126.2, 300], ["M9", 126.2, 306], ["M9", 137, 294], ["M9", 137, 300], ["M9", 137, 306],
  ["M9", 126.2, 334], ["M9", 126.2, 340], ["M9", 126.2, 346], ["M9", 137, 334], ["M9", 137, 340], ["M9", 137, 346],
  ["M9", 126.2, 374], ["M9", 126.2, 380], ["M9", 126.2, 386], ["M9", 137, 374], ["M9", 137, 380], ["M9", 137, 386],
  ["M9", 126.2, 414], ["M9", 126.2, 420], ["M9", 126.2, 426], ["M9", 137, 414], ["M9", 137, 420], ["M9", 137, 426],
  ["M9", 169.4, 14], ["M9", 169.4, 20], ["M9", 169.4, 26],
  ["M9", 169.4, 54], ["M9", 169.4, 60], ["M9", 169.4, 66],
  ["M9", 169.4, 94], ["M9", 169.4, 100], ["M9", 169.4, 106],
  ["M9", 169.4, 134], ["M9", 169.4, 140], ["M9", 169.4, 146],
  ["M9", 169.4, 174], ["M9", 169.4, 180], ["M9", 169.4, 186],
  ["M9", 169.4, 214], ["M9", 169.4, 220], ["M9", 169.4, 226],
  ["M9", 169.4, 254], ["M9", 169.4, 260], ["M9", 169.4, 266],
  ["M9", 169.4, 294], ["M9", 169.4, 300], ["M9", 169.4, 306],
  ["M9", 169.4, 334], ["M9", 169.4, 340], ["M9", 169.4, 346],
  ["M9", 169.4, 374], ["M9", 169.4, 380], ["M9", 169.4, 386],
  ["M9", 169.4, 414], ["M9", 169.4, 420], ["M9", 169.4, 426],
  ["M9", 169.4, 454], ["M9", 169.4, 460], ["M9", 169.4, 466],
  ["M9", 169.4, 494], ["M9", 169.4, 500], ["M9", 169.4, 506],
  ["M9", 169.4, 534], ["M9", 169.4, 540], ["M9", 169.4, 546],
  ["M9", 212.6, 14], ["M9", 212.6, 20], ["M9", 212.6, 26],
  ["M9", 212.6, 54], ["M9", 212.6, 60], ["M9", 212.6, 66],
  ["M9", 212.6, 94], ["M9", 212.6, 100], ["M9", 212.6, 106],
  ["M9", 212.6, 134], ["M9", 212.6, 140], ["M9", 212.6, 146],
  ["M9", 212.6, 174], ["M9", 212.6, 180], ["M9", 212.6, 186],
  ["M9", 212.6, 214], ["M9", 212.6, 220], ["M9", 212.6, 226],
  ["M9", 212.6, 254], ["M9", 212.6, 260], ["M9", 212.6, 266],
  ["M9", 212.6, 294], ["M9", 212.6, 300], ["M9", 212.6, 306],
  ["M9", 212.6, 334], ["M9", 212.6, 340], ["M9", 212.6, 346],
  ["M9", 212.6, 374], ["M9", 212.6, 380], ["M9", 212.6, 386],
  ["M9", 212.6, 414], ["M9", 212.6, 420], ["M9", 212.6, 426],
  ["M9", 212.6, 454], ["M9", 212.6, 460], ["M9", 212.6, 466],
  ["M9", 212.6, 494], ["M9", 212.6, 500], ["M9", 212.6, 506],
  ["M9", 212.6, 534], ["M9", 212.6, 540], ["M9", 212.6, 546],
  ["M9", 245, 14], ["M9", 245, 20], ["M9", 245, 26], ["M9", 255.8, 14], ["M9", 255.8, 20], ["M9", 255.8, 26],
  ["M9", 245, 54], ["M9", 245, 60], ["M9", 245, 66], ["M9", 255.8, 54], ["M9", 255.8, 60], ["M9", 255.8, 66],
  ["M9", 245, 94], ["M9", 245, 100], ["M9", 245, 106], ["M9", 255.8, 94], ["M9", 255.8, 100], ["M9", 255.8, 106],
  ["M9", 245, 134], ["M9", 245, 140], ["M9", 245, 146], ["M9", 255.8, 134], ["M9", 255.8, 140], ["M9", 255.8, 146],
  ["M9", 245, 174], ["M9", 245, 180], ["M9", 245, 186], ["M9", 255.8, 174], ["M9", 255.8, 180], ["M9", 255.8, 186],
  ["M9", 245, 214], ["M9", 245, 220], ["M9", 245, 226], ["M9", 255.8, 214], ["M9", 255.8, 220], ["M9", 255.8, 226],
  ["M9", 245, 254], ["M9", 245, 260], ["M9", 245, 266], ["M9", 255.8, 254], ["M9", 255.8, 260], ["M9", 255.8, 266],
  ["M9", 245, 294], ["M9", 245, 300], ["M9", 245, 306], ["M9", 255.8, 294], ["M9", 255.8, 300], ["M9", 255.8, 306],
  ["M9", 245, 334], ["M9", 245, 340], ["M9", 245, 346], ["M9", 255.8, 334], ["M9", 255.8, 340], ["M9", 255.8, 346],
  ["M9", 245, 374], ["M9", 245, 380], ["M9", 245, 386], ["M9", 255.8, 374], ["M9", 255.8, 380], ["M9", 255.8, 386],
  ["M9", 245, 414], ["M9", 245, 420], ["M9", 245, 426], ["M9", 255.8, 414], ["M9", 255.8, 420], ["M9", 255.8, 426],
  ["M9", 245, 454], ["M9", 245, 460], ["M9", 245, 466], ["M9", 255.8, 454], ["M9", 255.8, 460], ["M9", 255.8, 466],
  ["M9", 245, 494], ["M9", 245, 500], ["M9", 245, 506], ["M9", 255.8, 494], ["M9", 255.8, 500], ["M9", 255.8, 506],
  ["M9", 245, 534], ["M9", 245, 540], ["M9", 245, 546], ["M9", 255.8, 534], ["M9", 255.8, 540], ["M9", 255.8, 546],
  ["M9", 288.2, 14], ["M9", 288.2, 20], ["M9", 288.2, 26],
  ["M9", 288.2, 54], ["M9", 288.2, 60], ["M9", 288.2, 66],
  ["M9", 288.2, 94], ["M9", 288.2, 100], ["M9", 288.2, 106],
  ["M9", 288.2, 134], ["M9", 288.2, 140], ["M9", 288.2, 146],
  ["M9", 288.2, 174], ["M9", 288.2, 180], ["M9", 288.2, 186],
  ["M9", 288.2, 214], ["M9", 288.2, 220], ["M9", 288.2, 226],
  ["M9", 288.2, 254], ["M9", 288.2, 260], ["M9", 288.2, 266],
  ["M9", 288.2, 294], ["M9", 288.2, 300], ["M9", 288.2, 306],
  ["M9", 288.2, 334], ["M9", 288.2, 340], ["M9", 288.2, 346],
  ["M9", 288.2, 374], ["M9", 288.2, 380], ["M9", 288.2, 386],
  ["M9", 288.2, 414], ["M9", 288.2, 420], ["M9", 288.2, 426],
  ["M9", 288.2, 454], ["M9", 288.2, 460], ["M9", 288.2, 466],
  ["M9", 288.2, 494], ["M9", 288.2, 500], ["M9", 288.2, 506],
  ["M9", 288.2, 534], ["M9", 288.2, 540], ["M9", 288.2, 546],
  ["M9", 331.4, 14], ["M9", 331.4, 20], ["M9", 331.4, 26],
  ["M9", 331.4, 54], ["M9", 331.4, 60], ["M9", 331.4, 66],
  ["M9", 331.4, 94], ["M9", 331.4, 100], ["M9", 331.4, 106],
  ["M9", 331.4, 134], ["M9", 331.4, 140], ["M9", 331.4, 146],
  ["M9", 331.4, 174], ["M9", 331.4, 180], ["M9", 331.4, 186],
  ["M9", 331.4, 214], ["M9", 331.4, 220], ["M9", 331.4, 226],
  ["M9", 331.4, 254], ["M9", 331.4, 260], ["M9", 331.4, 266],
  ["M9", 331.4, 294], ["M9", 331.4, 300], ["M9", 331.4, 306],
  ["M9", 331.4, 334], ["M9", 331.4, 340], ["M9", 331.4, 346],
  ["M9", 331.4, 374], ["M9", 331.4, 380], ["M9", 331.4, 386],
  ["M9", 331.4, 414], ["M9", 331.4, 420], ["M9", 331.4, 426],
  ["M9", 331.4, 454], ["M9", 331.4, 460], ["M9", 331.4, 466],
  ["M9", 331.4, 494], ["M9", 331.4, 500], ["M9", 331.4, 506],
  ["M9", 331.4, 534], ["M9", 331.4, 540], ["M9", 331.4, 546],
  ["M9", 363.8, 14], ["M9", 363.8, 20], ["M9", 363.8, 26], ["M9", 374.6, 14], ["M9", 374.6, 20], ["M9", 374.6, 26],
  ["M9", 363.8, 54], ["M9", 363.8, 60], ["M9", 363.8, 66], ["M9", 374.6, 54], ["M9", 374.6, 60], ["M9", 374.6, 66],
  ["M9", 363.8, 94], ["M9", 363.8, 100], ["M9", 363.8, 106], ["M9", 374.6, 94], ["M9", 374.6, 100], ["M9", 374.6, 106],
  ["M9", 363.8, 134], ["M9", 363.8, 140], ["M9", 363.8, 146], ["M9", 374.6, 134], ["M9", 374.6, 140], ["M9", 374.6, 146],
  ["M9", 363.8, 174], ["M9", 363.8, 180], ["M9", 363.8, 186], ["M9", 374.6, 174], ["M9", 374.6, 180], ["M9", 374.6, 186],
  ["M9", 363.8, 214], ["M9", 363.8, 220], ["M9", 363.8, 226], ["M9", 374.6, 214], ["M9", 374.6, 220], ["M9", 374.6, 226],
  ["M9", 363.8, 254], ["M9", 363.8, 260], ["M9", 363.8, 266], ["M9", 374.6, 254], ["M9", 374.6, 260], ["M9", 374.6, 266],
  ["M9", 363.8, 294], ["M9", 363.8, 300], ["M9", 363.8, 306], ["M9", 374.6, 294], ["M9", 374.6, 300], ["M9", 374.6, 306],
  ["M9", 363.8, 334], ["M9", 363.8, 340], ["M9", 363.8, 346], ["M9", 374.6, 334], ["M9", 374.6, 340], ["M9", 374.6, 346],
  ["M9", 363.8, 374], ["M9", 363.8, 380], ["M9", 363.8, 386], ["M9", 374.6, 374], ["M9", 374.6, 380], ["M9", 374.6, 386],
  ["M9", 363.8, 414], ["M9", 363.8, 420], ["M9", 363.8, 426], ["M9", 374.6, 414], ["M9", 374.6, 420], ["M9", 374.6, 426],
  ["M9", 363.8, 454], ["M9", 363.8, 460], ["M9", 363.8, 466], ["M9", 374.6, 454], ["M9", 374.6, 460], ["M9", 374.6, 466],
  ["M9", 363.8, 494], ["M9", 363.8, 500], ["M9", 363.8, 506], ["M9", 374.6, 494], ["M9", 374.6, 500], ["M9", 374.6, 506],
  ["M9", 363.8, 534], ["M9", 363.8, 540], ["M9", 363.8, 546], ["M9", 374.6, 534], ["M9", 374.6, 540], ["M9", 374.6, 546],
  ["M9", 407, 14], ["M9", 407, 20], ["M9", 407, 26],
  ["M9", 407, 54], ["M9", 407, 60], ["M9", 407, 66],
  ["M9", 407, 94], ["M9", 407, 100], ["M9", 407, 106],
  ["M9", 407, 134], ["M9", 407, 140], ["M9", 407, 146],
  ["M9", 407, 174], ["M9", 407, 180], ["M9", 407, 186],
  ["M9", 407, 214], ["M9", 407, 220], ["M9", 407, 226],
  ["M9", 407, 254], ["M9", 407, 260], ["M9", 407, 266],
  ["M9", 407, 294], ["M9", 407, 300], ["M9", 407, 306],
  ["M9", 407, 334], ["M9", 407, 340], ["M9", 407, 346],
  ["M9", 407, 374], ["M9", 407, 380], ["M9", 407, 386],
  ["M9", 407, 414], ["M9", 407, 420], ["M9", 407, 426],
  ["M9", 407, 454], ["M9", 407, 460], ["M9", 407, 466],
  ["M9", 407, 494], ["M9", 407, 500], ["M9", 407, 506],
  ["M9", 407, 534], ["M9", 407, 540], ["M9", 407, 546],
  ["M9", 450.2, 14], ["M9", 450.2, 20], ["M9", 450.2, 26],
  ["M9", 450.2, 54], ["M9", 450.2, 60], ["M9", 450.2, 66],
  ["M9", 450.2, 94], ["M9", 450.2, 100], ["M9", 450.2, 106],
  ["M9", 450.2, 134], ["M9", 450.2, 140], ["M9", 450.2, 146],
  ["M9", 450.2, 174], ["M9", 450.2, 180], ["M9", 450.2, 186],
  ["M9", 450.2, 214], ["M9", 450.2, 220], ["M9", 450.2, 226],
  ["M9", 450.2, 254], ["M9", 450.2, 260], ["M9", 450.2, 266],
  ["M9", 450.2, 294], ["M9", 450.2, 300], ["M9", 450.2, 306],
  ["M9", 450.2, 334], ["M9", 450.2, 340], ["M9", 450.2, 346],
  ["M9", 450.2, 374], ["M9", 450.2, 380], ["M9", 450.2, 386],
  ["M9", 450.2, 414], ["M9", 450.2, 420], ["M9", 450.2, 426],
  ["M9", 450.2, 454], ["M9", 450.2, 460], ["M9", 450.2, 466],
  ["M9", 450.2, 494], ["M9", 450.2, 500], ["M9", 450.2, 506],
  ["M9", 450.2, 534], ["M9", 450.2, 540], ["M9", 450.2, 546],
]
sources.VSS = [
  ["M9", 23.6, 34], ["M9", 23.6, 40], ["M9", 23.6, 46], ["M9", 34.4, 34], ["M9", 34.4, 40], ["M9", 34.4, 46],
  ["M9", 23.6, 74], ["M9", 23.6, 80], ["M9", 23.6, 86], ["M9", 34.4, 74], ["M9", 34.4, 80], ["M9", 34.4, 86],
  ["M9", 23.6, 114], ["M9", 23.6, 120], ["M9", 23.6, 126], ["M9", 34.4, 114], ["M9", 34.4, 120], ["M9", 34.4, 126],
  ["M9", 23.6, 154], ["M9", 23.6, 160], ["M9", 23.6, 166], ["M9", 34.4, 154], ["M9", 34.4, 160], ["M9", 34.4, 166],
  ["M9", 23.6, 194], ["M9", 23.6, 200], ["M9", 23.6, 206], ["M9", 34.4, 194], ["M9", 34.4, 200], ["M9", 34.4, 206],
  ["M9", 23.6, 234], ["M9", 23.6, 240], ["M9", 23.6, 246], ["M9", 34.4, 234], ["M9", 34.4, 240], ["M9", 34.4, 246],
  ["M9", 23.6, 274], ["M9", 23.6, 280], ["M9", 23.6, 286], ["M9", 34.4, 274], ["M9", 34.4, 280], ["M9", 34.4, 286],
  ["M9", 23.6, 314], ["M9", 23.6, 320], ["M9", 23.6, 326], ["M9", 34.4, 314], ["M9", 34.4, 320], ["M9", 34.4, 326],
  ["M9", 23.6, 354], ["M9", 23.6, 360], ["M9", 23.6, 366], ["M9", 34.4, 354], ["M9", 34.4, 360], ["M9", 34.4, 366],
  ["M9", 23.6, 394], ["M9", 23.6, 400], ["M9", 23.6, 406], ["M9", 34.4, 394], ["M9", 34.4, 400], ["M9", 34.4, 406],
  ["M9", 66.8, 34], ["M9", 66.8, 40], ["M9", 66.8, 46],
  ["M9", 66.8, 74], ["M9", 66.8, 80], ["M9", 66.8, 86],
  ["M9", 66.8, 114], ["M9", 66.8, 120], ["M9", 66.8, 126],
  ["M9", 66.8, 154], ["M9", 66.8, 160], ["M9", 66.8, 166],
  ["M9", 66.8, 194], ["M9", 66.8, 200], ["M9", 66.8, 206],
  ["M9", 66.8, 234], ["M9", 66.8, 240], ["M9", 66.8, 246],
  ["M9", 66.8, 274], ["M9", 66.8, 280], ["M9", 66.8, 286],
  ["M9", 66.8, 314], ["M9", 66.8, 320], ["M9", 66.8, 326],
  ["M9", 66.8, 354], ["M9", 66.8, 360], ["M9", 66.8, 366],
  ["M9", 66.8, 394], ["M9", 66.8, 400], ["M9", 66.8, 406],
  ["M9", 110, 34], ["M9", 110, 40], ["M9", 110, 46],
  ["M9", 110, 74], ["M9", 110, 80], ["M9", 110, 86],
  ["M9", 110, 114], ["M9", 110, 120], ["M9", 110, 126],
  ["M9", 110, 154], ["M9", 110, 160], ["M9", 110, 166],
  ["M9", 110, 194], ["M9", 110, 200], ["M9", 110, 206],
  ["M9", 110, 234], ["M9", 110, 240], ["M9", 110, 246],
  ["M9", 110, 274], ["M9", 110, 280], ["M9", 110, 286],
  ["M9", 110, 314], ["M9", 110, 320], ["M9", 110, 326],
  ["M9", 110, 354], ["M9", 110, 360], ["M9", 110, 366],
  ["M9", 110, 394], ["M9", 110, 400], ["M9", 110, 406],
  ["M9", 153.2, 34], ["M9", 153.2, 40], ["M9", 153.2, 46],
  ["M9", 153.2, 74], ["M9", 153.2, 80], ["M9", 153.2, 86],
  ["M9", 153.2, 114], ["M9", 153.2, 120], ["M9", 153.2, 126],
  ["M9", 153.2, 154], ["M9", 153.2, 160], ["M9", 153.2, 166],
  ["M9", 153.2, 194], ["M9", 153.2, 200], ["M9", 153.2, 206],
  ["M9", 153.2, 234], ["M9", 153.2, 240], ["M9", 153.2, 246],
  ["M9", 153.2, 274], ["M9", 153.2, 280], ["M9", 153.2, 286],
  ["M9", 153.2, 314], ["M9", 153.2, 320], ["M9", 153.2, 326],
  ["M9", 153.2, 354], ["M9", 153.2, 360], ["M9", 153.2, 366],
  ["M9", 153.2, 394], ["M9", 153.2, 400], ["M9", 153.2, 406],
  ["M9", 153.2, 434], ["M9", 153.2, 440], ["M9", 153.2, 446],
  ["M9", 153.2, 474], ["M9", 153.2, 480], ["M9", 153.2, 486],
  ["M9", 153.2, 514], ["M9", 153.2, 520], ["M9", 153.2, 526],
  ["M9", 153.2, 554], ["M9", 153.2, 560], ["M9", 153.2, 566],
  ["M9", 185.6, 34], ["M9", 185.6, 40], ["M9", 185.6, 46], ["M9", 196.4, 34], ["M9", 196.4, 40], ["M9", 196.4, 46],
  ["M9", 185.6, 74], ["M9", 185.6, 80], ["M9", 185.6, 86], ["M9", 196.4, 74], ["M9", 196.4, 80], ["M9", 196.4, 86],
  ["M9", 185.6, 114], ["M9", 185.6, 120], ["M9", 185.6, 126], ["M9", 196.4, 114], ["M9", 196.4, 120], ["M9", 196.4, 126],
  ["M9", 185.6, 154], ["M9", 185.6, 160], ["M9", 185.6, 166], ["M9", 196.4, 154], ["M9", 196.4, 160], ["M9", 196.4, 166],
  ["M9", 185.6, 194], ["M9", 185.6, 200], ["M9", 185.6, 206], ["M9", 196.4, 194], ["M9", 196.4, 200], ["M9", 196.4, 206],
  ["M9", 185.6, 234], ["M9", 185.6, 240], ["M9", 185.6, 246], ["M9", 196.4, 234], ["M9", 196.4, 240], ["M9", 196.4, 246],
  ["M9", 185.6, 274], ["M9", 185.6, 280], ["M9", 185.6, 286], ["M9", 196.4, 274], ["M9", 196.4, 280], ["M9", 196.4, 286],
  ["M9", 185.6, 314], ["M9", 185.6, 320], ["M9", 185.6, 326], ["M9", 196.4, 314], ["M9", 196.4, 320], ["M9", 196.4, 326],
  ["M9", 185.6, 354], ["M9", 185.6, 360], ["M9", 185.6, 366], ["M9", 196.4, 354], ["M9", 196.4, 360], ["M9", 196.4, 366],
  ["M9", 185.6, 394], ["M9", 185.6, 400], ["M9", 185.6, 406], ["M9", 196.4, 394], ["M9", 196.4, 400], ["M9", 196.4, 406],
  ["M9", 185.6, 434], ["M9", 185.6, 440], ["M9", 185.6, 446], ["M9", 196.4, 434], ["M9", 196.4, 440], ["M9", 196.4, 446],
  ["M9", 185.6, 474], ["M9", 185.6, 480], ["M9", 185.6, 486], ["M9", 196.4, 474], ["M9", 196.4, 480], ["M9", 196.4, 486],
  ["M9", 185.6, 514], ["M9", 185.6, 520], ["M9", 185.6, 526], ["M9", 196.4, 514], ["M9", 196.4, 520], ["M9", 196.4, 526],
  ["M9", 185.6, 554], ["M9", 185.6, 560], ["M9", 185.6, 566], ["M9", 196.4, 554], ["M9", 196.4, 560], ["M9", 196.4, 566],
  ["M9", 228.8, 34], ["M9", 228.8, 40], ["M9", 228.8, 46],
  ["M9", 228.8, 74], ["M9", 228.8, 80], ["M9", 228.8, 86],
  ["M9", 228.8, 114], ["M9", 228.8, 120], ["M9", 228.8, 126],
  ["M9", 228.8, 154], ["M9", 228.8, 160], ["M9", 228.8, 166],
  ["M9", 228.8, 194], ["M9", 228.8, 200], ["M9", 228.8, 206],
  ["M9", 228.8, 234], ["M9", 228.8, 240], ["M9", 228.8, 246],
  ["M9", 228.8, 274], ["M9", 228.8, 280], ["M9", 228.8, 286],
  ["M9", 228.8, 314], ["M9", 228.8, 320], ["M9", 228.8, 326],
  ["M9", 228.8, 354], ["M9", 228.8, 360], ["M9", 228.8, 366],
  ["M9", 228.8, 394], ["M9", 228.8, 400], ["M9", 228.8, 406],
  ["M9", 228.8, 434], ["M9", 228.8, 440], ["M9", 228.8, 446],
  ["M9", 228.8, 474], ["M9", 228.8, 480], ["M9", 228.8, 486],
  ["M9", 228.8, 514], ["M9", 228.8, 520], ["M9", 228.8, 526],
  ["M9", 228.8, 554], ["M9", 228.8, 560], ["M9", 228.8, 566],
  ["M9", 272, 34], ["M9", 272, 40], ["M9", 272, 46],
  ["M9", 272, 74], ["M9", 272, 80], ["M9", 272, 86],
  ["M9", 272, 114], ["M9", 272, 120], ["M9", 272, 126],
  ["M9", 272, 154], ["M9", 272, 160], ["M9", 272, 166],
  ["M9", 272, 194], ["M9", 272, 200], ["M9", 272, 206],
  ["M9", 272, 234], ["M9", 272, 240], ["M9", 272, 246],
  ["M9", 272, 274], ["M9", 272, 280], ["M9", 272, 286],
  ["M9", 272, 314], ["M9", 272, 320], ["M9", 272, 326],
  ["M9", 272, 354], ["M9", 272, 360], ["M9", 272, 366],
  ["M9", 272, 394], ["M9", 272, 400], ["M9", 272, 406],
  ["M9", 272, 434], ["M9", 272, 440], ["M9", 272, 446],
  ["M9", 272, 474], ["M9", 272, 480], ["M9", 272, 486],
  ["M9", 272, 514], ["M9", 272, 520], ["M9", 272, 526],
  ["M9", 272, 554], ["M9", 272, 560], ["M9", 272, 566],
  ["M9", 304.4, 34], ["M9", 304.4, 40], ["M9", 304.4, 46], ["M9", 315.2, 34], ["M9", 315.2, 40], ["M9", 315.2, 46],
  ["M9", 304.4, 74], ["M9", 304.4, 80], ["M9", 304.4, 86], ["M9", 315.2, 74], ["M9", 315.2, 80], ["M9", 315.2, 86],
  ["M9", 304.4, 114], ["M9", 304.4, 120], ["M9", 304.4, 126], ["M9", 315.2, 114], ["M9", 315.2, 120], ["M9", 315.2, 126],
  ["M9", 304.4, 154], ["M9", 304.4, 160], ["M9", 304.4, 166], ["M9", 315.2, 154], ["M9", 315.2, 160], ["M9", 315.2, 166],
  ["M9", 304.4, 194], ["M9", 304.4, 200], ["M9", 304.4, 206], ["M9", 315.2, 194], ["M9", 315.2, 200], ["M9", 315.2, 206],
  ["M9", 304.4, 234], ["M9", 304.4, 240], ["M9", 304.4, 246], ["M9", 315.2, 234], ["M9", 315.2, 240], ["M9", 315.2, 246],
  ["M9", 304.4, 274], ["M9", 304.4, 280], ["M9", 304.4, 286], ["M9", 315.2, 274], ["M9", 315.2, 280], ["M9", 315.2, 286],
  ["M9", 304.4, 314], ["M9", 304.4, 320], ["M9", 304.4, 326], ["M9", 315.2, 314], ["M9", 315.2, 320], ["M9", 315.2, 326],
  ["M9", 304.4, 354], ["M9", 304.4, 360], ["M9", 304.4, 366], ["M9", 315.2, 354], ["M9", 315.2, 360], ["M9", 315.2, 366],
  ["M9", 304.4, 394], ["M9", 304.4, 400], ["M9", 304.4, 406], ["M9", 315.2, 394], ["M9", 315.2, 400], ["M9", 315.2, 406],
  ["M9", 304.4, 434], ["M9", 304.4, 440], ["M9", 304.4, 446], ["M9", 315.2, 434], ["M9", 315.2, 440], ["M9", 315.2, 446],
  ["M9", 304.4, 474], ["M9", 304.4, 480], ["M9", 304.4, 486], ["M9", 315.2, 474], ["M9", 315.2, 480], ["M9", 315.2, 486],
  ["M9", 304.4, 514], ["M9", 304.4, 520], ["M9", 304.4, 526], ["M9", 315.2, 514], ["M9", 315.2, 520], ["M9", 315.2, 526],
  ["M9", 304.4, 554], ["M9", 304.4, 560], ["M9", 304.4, 566], ["M9", 315.2, 554], ["M9", 315.2, 560], ["M9", 315.2, 566],
  ["M9", 347.6, 34], ["M9", 347.6, 40], ["M9", 347.6, 46],
  ["M9", 347.6, 74], ["M9", 347.6, 80], ["M9", 347.6, 86],
  ["M9", 347.6, 114], ["M9", 347.6, 120], ["M9", 347.6, 126],
  ["M9", 347.6, 154], ["M9", 347.6, 160], ["M9", 347.6, 166],
  ["M9", 347.6, 194], ["M9", 347.6, 200], ["M9", 347.6, 206],
  ["M9", 347.6, 234], ["M9", 347.6, 240], ["M9", 347.6, 246],
  ["M9", 347.6, 274], ["M9", 347.6, 280], ["M9", 347.6, 286],
  ["M9", 347.6, 314], ["M9", 347.6, 320], ["M9", 347.6, 326],
  ["M9", 347.6, 354], ["M9", 347.6, 360], ["M9", 347.6, 366],
  ["M9", 347.6, 394], ["M9", 347.6, 400], ["M9", 347.6, 406],
  ["M9", 347.6, 434], ["M9", 347.6, 440], ["M9", 347.6, 446],
  ["M9", 347.6, 474], ["M9", 347.6, 480], ["M9", 347.6, 486],
  ["M9", 347.6, 514], ["M9", 347.6, 520], ["M9", 347.6, 526],
  ["M9", 347.6, 554], ["M9", 347.6, 560], ["M9", 347.6, 566],
  ["M9", 390.8, 34], ["M9", 390.8, 40], ["M9", 390.8, 46],
  ["M9", 390.8, 74], ["M9", 390.8, 80], ["M9", 390.8, 86],
  ["M9", 390.8, 114], ["M9", 390.8, 120], ["M9", 390.8, 126],
  ["M9", 390.8, 154], ["M9", 390.8, 160], ["M9", 390.8, 166],
  ["M9", 390.8, 194], ["M9", 390.8, 200], ["M9", 390.8, 206],
  ["M9", 390.8, 234], ["M9", 390.8, 240], ["M9", 390.8, 246],
  ["M9", 390.8, 274], ["M9", 390.8, 280], ["M9", 390.8, 286],
  ["M9", 390.8, 314], ["M9", 390.8, 320], ["M9", 390.8, 326],
  ["M9", 390.8, 354], ["M9", 390.8, 360], ["M9", 390.8, 366],
  ["M9", 390.8, 394], ["M9", 390.8, 400], ["M9", 390.8, 406],
  ["M9", 390.8, 434], ["M9", 390.8, 440], ["M9", 390.8, 446],
  ["M9", 390.8, 474], ["M9", 390.8, 480], ["M9", 390.8, 486],
  ["M9", 390.8, 514], ["M9", 390.8, 520], ["M9", 390.8, 526],
  ["M9", 390.8, 554], ["M9", 390.8, 560], ["M9", 390.8, 566],
  ["M9", 423.2, 34], ["M9", 423.2, 40], ["M9", 423.2, 46], ["M9", 434, 34], ["M9", 434, 40], ["M9", 434, 46],
  ["M9", 423.2, 74], ["M9", 423.2, 80], ["M9", 423.2, 86], ["M9", 434, 74], ["M9", 434, 80], ["M9", 434, 86],
  ["M9", 423.2, 114], ["M9", 423.2, 120], ["M9", 423.2, 126], ["M9", 434, 114], ["M9", 434, 120], ["M9", 434, 126],
  ["M9", 423.2, 154], ["M9", 423.2, 160], ["M9", 423.2, 166], ["M9", 434, 154], ["M9", 434, 160], ["M9", 434, 166],
  ["M9", 423.2, 194], ["M9", 423.2, 200], ["M9", 423.2, 206], ["M9", 434, 194], ["M9", 434, 200], ["M9", 434, 206],
  ["M9", 423.2, 234], ["M9", 423.2, 240], ["M9", 423.2, 246], ["M9", 434, 234], ["M9", 434, 240], ["M9", 434, 246],
  ["M9", 423.2, 274], ["M9", 423.2, 280], ["M9", 423.2, 286], ["M9", 434, 274], ["M9", 434, 280], ["M9", 434, 286],
  ["M9", 423.2, 314], ["M9", 423.2, 320], ["M9", 423.2, 326], ["M9", 434, 314], ["M9", 434, 320], ["M9", 434, 326],
  ["M9", 423.2, 354], ["M9", 423.2, 360], ["M9", 423.2, 366], ["M9", 434, 354], ["M9", 434, 360], ["M9", 434, 366],
  ["M9", 423.2, 394], ["M9", 423.2, 400], ["M9", 423.2, 406], ["M9", 434, 394], ["M9", 434, 400], ["M9", 434, 406],
  ["M9", 423.2, 434], ["M9", 423.2, 440], ["M9", 423.2, 446], ["M9", 434, 434], ["M9", 434, 440], ["M9", 434, 446],
  ["M9", 423.2, 474], ["M9", 423.2, 480], ["M9", 423.2, 486], ["M9", 434, 474], ["M9", 434, 480], ["M9", 434, 486],
  ["M9", 423.2, 514], ["M9", 423.2, 520], ["M9", 423.2, 526], ["M9", 434, 514], ["M9", 434, 520], ["M9", 434, 526],
  ["M9", 423.2, 554], ["M9", 423.2, 560], ["M9", 423.2, 566], ["M9", 434, 554], ["M9", 434, 560], ["M9", 434, 566],
  ["M9", 466.4, 34], ["M9", 466.4, 40], ["M9", 466.4, 46], ["M9", 477.2, 34], ["M9", 477.2, 40], ["M9", 477.2, 46],
  ["M9", 466.4, 74], ["M9", 466.4, 80], ["M9", 466.4, 86], ["M9", 477.2, 74], ["M9", 477.2, 80], ["M9", 477.2, 86],
  ["M9", 466.4, 114], ["M9", 466.4, 120], ["M9", 466.4, 126], ["M9", 477.2, 114], ["M9", 477.2, 120], ["M9", 477.2, 126],
  ["M9", 466.4, 154], ["M9", 466.4, 160], ["M9", 466.4, 166], ["M9", 477.2, 154], ["M9", 477.2, 160], ["M9", 477.2, 166],
  ["M9", 466.4, 194], ["M9", 466.4, 200], ["M9", 466.4, 206], ["M9", 477.2, 194], ["M9", 477.2, 200], ["M9", 477.2, 206],
  ["M9", 466.4, 234], ["M9", 466.4, 240], ["M9", 466.4, 246], ["M9", 477.2, 234], ["M9", 477.2, 240], ["M9", 477.2, 246],
  ["M9", 466.4, 274], ["M9", 466.4, 280], ["M9", 466.4, 286], ["M9", 477.2, 274], ["M9", 477.2, 280], ["M9", 477.2, 286],
  ["M9", 466.4, 314], ["M9", 466.4, 320], ["M9", 466.4, 326], ["M9", 477.2, 314], ["M9", 477.2, 320], ["M9", 477.2, 326],
  ["M9", 466.4, 354], ["M9", 466.4, 360], ["M9", 466.4, 366], ["M9", 477.2, 354], ["M9", 477.2, 360], ["M9", 477.2, 366],
  ["M9", 466.4, 394], ["M9", 466.4, 400], ["M9", 466.4, 406], ["M9", 477.2, 394], ["M9", 477.2, 400], ["M9", 477.2, 406],
  ["M9", 466.4, 434], ["M9", 466.4, 440], ["M9", 466.4, 446], ["M9", 477.2, 434], ["M9", 477.2, 440], ["M9", 477.2, 446],
  ["M9", 466.4, 474], ["M9", 466.4, 480], ["M9", 466.4, 486], ["M9", 477.2, 474], ["M9", 477.2, 480], ["M9", 477.2, 486],
  ["M9", 466.4, 514], ["M9", 466.4, 520], ["M9", 466.4, 526], ["M9", 477.2, 514], ["M9", 477.2, 520], ["M9", 477.2, 526],
  ["M9", 466.4, 554], ["M9", 466.4, 560], ["M9", 466.4, 566], ["M9", 477.2, 554], ["M9", 477.2, 560], ["M9", 477.2, 566],
]
