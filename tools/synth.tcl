set top $::env(LDC_TOP)
set out $::env(LDC_SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# LIBRARIES
# Slow corner, LVT only. The first library sets the units (ps, fF), so the macros' views, which are in
# ns and pF, come last.
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*] 0]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# CELLS
# The platform bars the smallest drives, the scan flops and the clock gates. Every register must have a
# scan twin for the swap after the floorplan, so the Q-output flops, the flops with asynchronous controls
# and the latches are barred as well.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

# REGISTERS
# Registers keep their names and values as written, so that the sign-off check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_thread_count $::env(NUM_CORES)

# DESIGN
read_rtl -top $top {*}$::env(LDC_RTL_FILES)
link_design

# Clock gates are instantiated in the wrapper; an always-enabled one must stay too.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(LDC_SDC)

# BUILD
synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
