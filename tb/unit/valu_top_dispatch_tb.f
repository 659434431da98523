rtl/valu_pkg.sv
models/ICGx1_ASAP7_75t_L.v
rtl/common/valu_clock_gate.sv
rtl/top/valu_dispatch.sv
tb/unit/valu_top_dispatch_tb.sv
