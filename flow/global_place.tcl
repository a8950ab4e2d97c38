# CHANNEL BLOCKAGES
# The density caps on the SRAM channels serve global placement only. The legalizer would read them as
# hard blockages over the channels' tap cells, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(LDC_ROOT)/flow/scan_stitch.tcl

source $::env(LDC_ROOT)/flow/spares.tcl
