# valu_top sign-off, functional mode
set valu_mode func
source constraints/valu_top.sdc
