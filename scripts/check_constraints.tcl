set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
# The placed layout with the slow libraries, as the flow times it.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(LDC_DEF)

# CONSTRAINTS
# Every name in the constraints must match an object, and no endpoint, input or output may be left
# without a constraint.
if {$::env(LDC_MODE) eq "flow"} {
  set ::env(SCAN_EN_FREE) 1
  set sdc $root/constraints/func.sdc
} else {
  set sdc $root/constraints/$::env(LDC_MODE).sdc
}
with_output_to_variable reading [list read_sdc $sdc]
if {[llength [all_clocks]] != 2} {
  puts "FAIL $::env(LDC_MODE): the constraints define [llength [all_clocks]] clocks, not 2"
  exit 1
}
with_output_to_variable setup { check_setup -verbose }
set failed 0
foreach line [split $reading \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    puts "FAIL $::env(LDC_MODE): $line"
    set failed 1
  }
}
foreach line [split $setup \n] {
  if {[string trim $line] ne ""} {
    puts "FAIL $::env(LDC_MODE): $line"
    set failed 1
  }
}
puts "[expr {$failed ? "CONSTRAINT CHECK FAILED" : "CONSTRAINT CHECK PASSED"}] in mode $::env(LDC_MODE) with [file tail $sdc]"
exit $failed
