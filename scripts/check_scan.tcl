# Stitched netlist of a layout database, for the scan shift check
read_db $::env(SCAN_ODB)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(SCAN_NETLIST)
