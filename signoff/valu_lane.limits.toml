# Grosbeak-VALU lane partition: limits from the specification

kind = "block"
kit = "asap7"

# planned size 70,000 instances; a ceiling of twice that
cells = 140000

[limits]
# share of the 3% rail budget inside the lane; the top holds 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# register-file macros
[power]
macro_mw.fakeregfile_64x64 = 1.5

# outline at the partitions' starting utilization of 66%:
# 127.872 x 150.120 um = 19,196 um2
[[goal]]
figure = "die_area_um2"
max = 19200
