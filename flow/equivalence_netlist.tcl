# The scan outputs exist only in the layout, so a copy for the equivalence check can drop them.
read_db $::env(LDC_ODB)
if {$::env(LDC_DROP_SCAN_OUT)} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(LDC_NETLIST)
