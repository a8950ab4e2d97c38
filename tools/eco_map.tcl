set out $::env(LDC_ECO_MAP_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# LIBRARIES
# Slow corner. The cone arrives in any cell of synthesis, so both flavours are read.
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}

# CELLS
# Only the logic types of a spare group may be used.
set_dont_use -quiet {*}
unset_dont_use $::env(LDC_SPARE_CELLS)

# DESIGN
read_rtl -top ldc_eco_patch {*}$::env(LDC_ECO_SOURCES)
link_design

# BUILD
# No clock: the ring domain's 4 ns leave the patch room, so it is built for area.
synthesize -effort high -goal area
report_cell_usage > $out/cell_usage.txt
write_netlist $out/patch_mapped.v
