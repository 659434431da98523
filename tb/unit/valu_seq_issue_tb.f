rtl/valu_pkg.sv
models/ICGx1_ASAP7_75t_L.v
rtl/common/valu_clock_gate.sv
rtl/top/valu_dispatch.sv
rtl/top/valu_scoreboard.sv
rtl/top/valu_sequencer.sv
rtl/top/valu_completion.sv
tb/unit/valu_seq_issue_tb.sv
