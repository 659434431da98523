include = "signoff/valu_top.limits.toml"
design = "designs/valu_top.json"
patience = 4

[files]
synth = "build/valu_top/1_synth.v"
def = "build/valu_top/6_final.def"
gds = "build/valu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/valu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/valu_top.shift.sdc"]

[[timing.port]]
name = ["core_clk", "mem_clk"]
driver = "BUFx8_ASAP7_75t_L"

# Shift mode has no budget in the limits; the functional ones are kept.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.37]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "valu_lane"
lef = "build/valu_lane/valu_lane.lef"
gds = "build/valu_lane/6_final.gds"
lib = { slow = "build/valu_lane/valu_lane_slow.lib", typical = "build/valu_lane/valu_lane_typical.lib", fast = "build/valu_lane/valu_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
