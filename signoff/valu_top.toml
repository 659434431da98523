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
to = ["u_mem_gate_sync.stage", "u_mem_reset_sync.stage", "u_mem_in_reset_sync.stage"]
modes = ["func"]
reason = "the memory reset into its own domain's reset synchronizers, and through the reset synchronizer's output into the core domain's in-reset synchronizer, which takes it as a level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_gate_sync.stage", "u_core_reset_sync.stage", "u_core_in_reset_sync.stage"]
modes = ["func"]
reason = "the core reset into its own domain's reset synchronizers, and through the reset synchronizer's output into the memory domain's in-reset synchronizer, which takes it as a level"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]", "u_mem_reset_sync.stage[1]"]
modes = ["func"]
reason = "each domain's synchronized reset into the other domain's in-reset synchronizer, which the far side takes as a level"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["lane_rst_n", "ld_stage_valid", "rep_valid", "spine_fire", "spine_ldw_valid", "spine_rd_en", "spine_st_read", "st_delay_valid", "u_completion.*", "u_dispatch.*", "u_reduce.*", "u_sequencer.*", "u_load_buffer.booked", "u_load_buffer.empty", "u_load_buffer.lines_ready", "u_load_buffer.read_gray_low", "u_load_buffer.read_ptr", "u_store_buffer.booked", "u_store_buffer.empty", "u_store_buffer.room", "u_store_buffer.write_gray_low", "u_store_buffer.write_ptr", "u_store_buffer.g_ram*"]
modes = ["func"]
reason = "the core reset's assertion reaches the synchronous clears of the core domain through the clear-to-output arc of u_core_reset_sync at any point of the clock, bound to one period from the pin, so for one edge the clears may take it on different edges or go metastable. The same level gates the store buffer's macro write enables, so no line is written from the first edge at which the reset is asserted, and the memory domain acts on a pointer changed at that edge only after core_in_reset, since a pointer passes four mem_clk flops and the reset level two. The release comes two flops later on the clock. The bench asserts that no macro is written in reset (tb/valu_buffer_writes.sv) and asserts the reset alone in mid-traffic (test=core_reset, test=reset_writes)"

[[crossing]]
scheme = "other"
from = ["mem_rst_n"]
to = ["u_load_buffer.in_valid", "u_load_buffer.ld_ready", "u_load_buffer.write_gray_low", "u_load_buffer.write_ptr", "u_load_buffer.g_ram*", "u_store_buffer.pending", "u_store_buffer.read_gray_low", "u_store_buffer.read_ptr", "u_store_buffer.skid_valid", "u_store_buffer.st_valid"]
modes = ["func"]
reason = "the memory reset's assertion reaches the synchronous clears of the memory domain through the clear-to-output arc of u_mem_reset_sync at any point of the clock, bound to one period from the pin, so for one edge the clears may take it on different edges or go metastable. The same level gates the load buffer's macro write enables, so no line is written from the first edge at which the reset is asserted, and the core domain acts on a pointer changed at that edge only after mem_in_reset, since a pointer passes four core_clk flops and the reset level two. The release comes two flops later on the clock. The bench asserts that no macro is written in reset (tb/valu_buffer_writes.sv) and asserts the reset alone in mid-traffic (test=mem_reset, test=reset_writes)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_lane_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out and the lanes' scan inputs low"
