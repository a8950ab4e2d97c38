# One corner a session: with both loaded, the fast view would take the slow clock-to-output.
set corner $::env(LDC_VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LDC_ODB)

# The view's SDC has no set_driving_cell lines, since the model would count the port's driver into
# every arc. The flow's environment frees scan_en for the layout run, and the view must hold it as the
# functional mode does.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(LDC_VIEW_SDC)
read_spef $::env(LDC_SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ldc_$corner -cell_name ldc $::env(LDC_VIEW_LIB)
