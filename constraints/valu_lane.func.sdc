# valu_lane sign-off, functional mode
set valu_mode func
source constraints/valu_lane.sdc
