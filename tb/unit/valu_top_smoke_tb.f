rtl/valu_pkg.sv
models/fakeregfile_64x64.v
models/ICGx1_ASAP7_75t_L.v
rtl/common/valu_clock_gate.sv
rtl/common/valu_sync.sv
rtl/common/valu_reset_sync.sv
rtl/top/valu_buffer_ram.sv
rtl/top/valu_dispatch.sv
rtl/top/valu_scoreboard.sv
rtl/top/valu_sequencer.sv
rtl/top/valu_completion.sv
rtl/top/valu_reduce.sv
rtl/top/valu_load_buffer.sv
rtl/top/valu_store_buffer.sv
rtl/top/valu_top.sv
tb/unit/valu_top_smoke_tb.sv
-y rtl/lane
+libext+.sv
