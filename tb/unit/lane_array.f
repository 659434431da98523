rtl/valu_pkg.sv
models/ICGx1_ASAP7_75t_L.v
rtl/common/valu_clock_gate.sv
rtl/lane/lane_cell.sv
rtl/lane/lane_fp32_unpack.sv
rtl/lane/lane_fp32_align.sv
rtl/lane/lane_fp32_normalize.sv
rtl/lane/lane_fp32_round.sv
rtl/lane/lane_array_mul16.sv
rtl/lane/lane_array_tree.sv
rtl/lane/lane_array_carry.sv
rtl/lane/lane_array.sv
tb/unit/lane_array_tb.sv
