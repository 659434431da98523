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

# Scan ports in functional mode: a fifth of their clock's period outside,
# chains 16 and 17 on mem_clk and the rest on core_clk.
[[timing.port]]
name = ["scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1481]
output_ns = [0.0, 0.1481]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a lane, one a lane chain"

[[allow]]
what = "constant_output"
names = ["cmp_status[2]", "cmp_status[3]"]
reason = "completion status codes are 0 to 2 (doc/interface.rst), so the two upper bits of the port read 0"

[[allow]]
what = "unread_input"
names = ["op_data[0]", "op_data[1]", "op_data[2]", "op_data[3]", "op_data[4]", "op_data[5]", "op_data[6]", "op_data[7]", "op_data[8]", "op_data[9]", "op_data[10]", "op_data[11]", "op_data[12]", "op_data[13]", "op_data[14]", "op_data[15]", "op_data[16]", "op_data[17]", "op_data[18]", "op_data[19]", "op_data[20]", "op_data[21]", "op_data[22]", "op_data[23]", "op_data[24]", "op_data[25]", "op_data[26]", "op_data[27]", "op_data[28]", "op_data[29]"]
reason = "bits 29 to 0 of the operation word are reserved and ignored (doc/interface.rst)"

# Clock-domain crossings. Each reset's own chains come first, so that the
# last entry takes only what its reset reaches past them.
[[crossing]]
scheme = "synchroniser"
from = ["u_load_buffer.read_gray_low", "u_load_buffer.read_ptr[6]", "u_load_buffer.write_gray_low", "u_load_buffer.write_ptr[6]", "u_sequencer.abort_q", "u_store_buffer.read_gray_low", "u_store_buffer.read_ptr[6]", "u_store_buffer.write_gray_low", "u_store_buffer.write_ptr[6]"]
reason = "the line buffers' Gray-coded pointers with their wrap bits, and the abort level, each into a valu_sync of the other clock"

[[crossing]]
scheme = "reset"
from = ["mem_rst_n"]
to = ["u_mem_gate_sync.stage", "u_mem_reset_sync.stage"]
modes = ["func"]
reason = "the memory reset into its own domain's reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_gate_sync.stage", "u_core_reset_sync.stage"]
modes = ["func"]
reason = "the core reset into its own domain's reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]", "u_mem_reset_sync.stage[1]"]
modes = ["func"]
reason = "each domain's synchronized reset into the other domain's in-reset synchronizer, which the far side takes as a level"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mem_rst_n"]
modes = ["func"]
reason = "a reset's assertion reaches the synchronous clears of its own domain only through the clear-to-output arc of that domain's reset synchronizer; the release comes two flops later on the clock, and the bench asserts each reset alone in mid-traffic (test=core_reset, test=mem_reset)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_lane_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out and the lanes' scan inputs low"
