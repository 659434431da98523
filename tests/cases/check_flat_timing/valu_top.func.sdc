# valu_top functional mode with core_clk at 300 ps, far below what the unit can meet
set valu_mode func
source constraints/valu_top.sdc
set core_period 300.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
