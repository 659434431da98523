rtl/valu_pkg.sv
rtl/top/valu_completion.sv
tb/unit/valu_top_completion_tb.sv
