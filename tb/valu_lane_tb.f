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
models/ICGx1_ASAP7_75t_L.v
models/fakeregfile_64x64.v
tb/valu_model_pkg.sv
tb/valu_lane_tb.sv
