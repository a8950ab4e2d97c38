set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(LDC_CORNER)
set corner_name [dict get {slow SS fast FF} $corner]

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(LDC_DEF)
read_spef $::env(LDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LDC_SDC)
set_propagated_clock [all_clocks]

# LEAF
# Every register on the leaf: its clock arrival and the worst setup and hold slack of the paths that
# end at it or start from it.
set block [ord::get_db_block]
set leaf [$block findNet $::env(LDC_LEAF)]
if {$leaf eq "NULL"} {
  puts "LEAF TIMING FAIL: no net $::env(LDC_LEAF)"
  exit 1
}
set report [open $::env(LDC_REPORT) w]
puts $report "# leaf $::env(LDC_LEAF), mode [file rootname [file tail $::env(LDC_SDC)]], corner $corner_name"
puts $report "register\tclock_arrival_ps\tsetup_in_ps\thold_in_ps\tsetup_out_ps\thold_out_ps"
proc slack_of {paths} {
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
set worst_setup inf
set worst_hold inf
set registers 0
foreach iterm [$leaf getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  set clock_pin [get_pins $name/CLK]
  set arrival [format %.1f [get_property $clock_pin arrival_max_rise]]
  set setup_in [slack_of [find_timing_paths -to [get_cells $name] -path_delay max]]
  set hold_in [slack_of [find_timing_paths -to [get_cells $name] -path_delay min]]
  set setup_out [slack_of [find_timing_paths -from [get_cells $name] -path_delay max]]
  set hold_out [slack_of [find_timing_paths -from [get_cells $name] -path_delay min]]
  puts $report "$name\t$arrival\t$setup_in\t$hold_in\t$setup_out\t$hold_out"
  foreach value [list $setup_in $setup_out] {
    if {$value ne "-"} { set worst_setup [expr {min($worst_setup, $value)}] }
  }
  foreach value [list $hold_in $hold_out] {
    if {$value ne "-"} { set worst_hold [expr {min($worst_hold, $value)}] }
  }
  incr registers
}
close $report
puts "LEAF TIMING $::env(LDC_LEAF) [file rootname [file tail $::env(LDC_SDC)]] $corner_name: $registers registers,\
  worst setup $worst_setup ps, worst hold $worst_hold ps"
if {$worst_setup < 0 || $worst_hold < 0} {
  exit 1
}
