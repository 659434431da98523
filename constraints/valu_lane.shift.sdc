# valu_lane sign-off, shift mode (10 ns scan clock)
set valu_mode shift
source constraints/valu_lane.sdc
