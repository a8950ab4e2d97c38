read_db $::env(LDC_ODB)
write_def $::env(LDC_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(LDC_NETLIST)
