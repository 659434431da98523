# Verilog of a stage database, for the equivalence check
read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_VERILOG)
