# The scan outputs exist only in the layout, so the copy for the equivalence check drops them.
read_db $::env(LDC_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(LDC_NETLIST)
