# valu_top sign-off, shift mode (10 ns scan clocks)
set valu_mode shift
source constraints/valu_top.sdc
