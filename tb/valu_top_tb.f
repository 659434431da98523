rtl/valu_pkg.sv
-y rtl/common
-y rtl/lane
-y rtl/top
+libext+.sv
rtl/common/valu_clock_gate.sv
rtl/common/valu_reset_sync.sv
rtl/common/valu_sync.sv
rtl/lane/lane_array.sv
rtl/lane/lane_array_carry.sv
rtl/lane/lane_array_mul16.sv
rtl/lane/lane_array_tree.sv
rtl/lane/lane_cell.sv
rtl/lane/lane_fp32_align.sv
rtl/lane/lane_fp32_normalize.sv
rtl/lane/lane_fp32_round.sv
rtl/lane/lane_fp32_unpack.sv
rtl/lane/lane_issue.sv
rtl/lane/lane_port.sv
rtl/lane/lane_reduce.sv
rtl/lane/lane_regfile.sv
rtl/lane/lane_rf_ram.sv
rtl/lane/lane_writeback.sv
rtl/lane/valu_lane.sv
rtl/top/valu_buffer_ram.sv
rtl/top/valu_completion.sv
rtl/top/valu_dispatch.sv
rtl/top/valu_load_buffer.sv
rtl/top/valu_reduce.sv
rtl/top/valu_scoreboard.sv
rtl/top/valu_sequencer.sv
rtl/top/valu_store_buffer.sv
rtl/top/valu_top.sv
models/ICGx1_ASAP7_75t_L.v
models/fakeregfile_64x64.v
tb/valu_model_pkg.sv
tb/valu_top_tb.sv
tb/valu_lane_reads.sv
tb/valu_buffer_writes.sv
