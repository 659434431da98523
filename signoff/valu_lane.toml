include = "signoff/valu_lane.limits.toml"
design = "designs/valu_lane.json"
patience = 3

[files]
synth = "build/valu_lane/1_synth.v"
def = "build/valu_lane/6_final.def"
gds = "build/valu_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/valu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/valu_lane.shift.sdc"]

# The top drives every lane port from a register in the spine and owns 60% of
# the period on each side of the pins.
[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[allow]]
what = "unread_input"
names = ["iss_redkind[2]", "iss_redkind[3]"]
reason = "the issue port carries a reduction kind for each array; the top drives both copies from one register and the lane's reduction reads array 0's copy alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
