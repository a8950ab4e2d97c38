# STATIC DROP ESTIMATE
# Cell power at the typical corner with the timer's default activity, and the SRAM powers of the
# specification, fed over the M9 straps that are the block's supply pins.
set platform $::env(PLATFORM_DIR)
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(LDC_ODB)
source $platform/setRC.tcl
read_sdc $::env(LDC_SDC)
estimate_parasitics -placement

# M8 and M9 have no resistance in the platform; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set limits [open $::env(LDC_LIMITS)]
regexp {macro_mw *= *\{([^\}]*)\}} [read $limits] -> macro_powers
close $limits
set macro_mw {}
foreach entry [split $macro_powers ,] {
  lassign [split $entry =] name value
  dict set macro_mw [string trim $name] [string trim $value]
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] / 1000.0}]
  }
}
report_power
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS
