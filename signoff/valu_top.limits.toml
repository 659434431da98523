# Grosbeak-VALU top level: limits from the specification

kind = "block"
kit = "asap7"

# planned own size 35,000 instances; a ceiling of twice that
cells = 70000

[limits]
# share of the 3% rail budget at the top; the lane holds 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "mem_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "mem_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# dispatch side, core clock
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["cmp_*", "red_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# L2 side, memory clock
[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# load and store buffer macros
[power]
macro_mw.fakeregfile_64x64 = 1.0

# sustained int8 multiply-accumulates per core cycle and array (128 a cycle at two arrays a lane)
[[goal]]
figure = "int8_macs_per_array_cycle"
value = "bench_int8_macs_per_cycle / bench_arrays"
min = 16

# outline of four lanes at 66% starting utilization, two by two about the
# spine, with a 4.32 um channel: 260.064 x 396.360 um = 103,079 um2
[[goal]]
figure = "die_area_um2"
max = 103100
