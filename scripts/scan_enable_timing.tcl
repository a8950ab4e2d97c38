set platform $::env(FLOW_HOME)/platforms/asap7

# DESIGN
# The final layout at the slow corner, with the parasitics of the final extraction.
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
read_spef $::env(LDC_SPEF)

# CONSTRAINTS
# The shift mode with the enable free: it is then timed from its port to every scan flop and clock gate.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
with_output_to_variable reading [list read_sdc $::env(LDC_SDC)]
foreach line [split $reading \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    puts "SCAN ENABLE FAIL: the constraints did not read cleanly: $line"
    exit 1
  }
}

# SPARE FLOPS
# Whether a net reaches a load other than scan wiring (a scan flop's SI or a scan output port),
# through buffers and inverters.
proc functional_load {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT" && ![string match scan_out* [$bterm getName]]} { return 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} continue
      if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [$inst findITerm Y] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
        continue
      }
      return 1
    }
  }
  return 0
}

# A spare flop is used once its D has left the group's tie net or its QN reaches functional logic. SI,
# SE, CLK and a QN that feeds only the chain tell nothing, since an ECO must wire them for any use.
proc spare_flop_used {inst} {
  set tie [regsub {_flop$} [$inst getName] _lo]
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [$data getName] ne $tie} { return 1 }
  functional_load [[$inst findITerm QN] getNet]
}

# ENABLE PINS
# Every scan flop's and every clock gate's SE pin must carry a finite setup slack. Unused spare flops
# have their SE tied low and stay out (block specification, section Spare cells). A used spare flop is
# functional logic, so its SE is timed like any other.
set block [ord::get_db_block]
set unused_spares 0
set used_spares 0
set flops {}
foreach flop [get_cells -filter "ref_name =~ SDF*"] {
  set name [get_full_name $flop]
  if {[string match spare_g*_flop $name]} {
    if {![spare_flop_used [$block findInst $name]]} {
      incr unused_spares
      continue
    }
    incr used_spares
  }
  lappend flops $flop
}
set gates [get_cells -filter "ref_name =~ ICG*"]
set pins [get_pins -of_objects [concat $flops $gates] -filter "lib_pin_name == SE"]
set flops [llength $flops]
set gates [llength $gates]
if {$flops == 0 || $gates == 0} {
  puts "SCAN ENABLE FAIL: found $flops scan flops and $gates clock gates in the layout"
  exit 1
}

set worst ""
set worst_pin ""
set untimed {}
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend untimed [get_full_name $pin]
    continue
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
}

# REPORT
set report [open $::env(LDC_REPORT) w]
puts $report "Scan enable setup at the slow corner, shift mode with scan_en free"
puts $report "Enable pins: [llength $pins] ($flops scan flops, $used_spares of them used spares, $gates clock gates),\
 untimed: [llength $untimed], unused spare flops left out: $unused_spares"
if {$worst_pin ne ""} {
  with_output_to_variable path [list report_checks -path_delay max -from [get_ports scan_en] -to $worst_pin \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  puts $report $path
}
close $report

set verdict "worst setup slack [format %+.1f $worst] ps at [get_full_name $worst_pin],\
 [expr {[llength $pins] - [llength $untimed]}] of [llength $pins] enable pins timed ($flops scan flops with $used_spares used\
 spare flops, $gates clock gates; $unused_spares unused spare flops left out)"
if {[llength $untimed]} {
  puts "SCAN ENABLE FAIL: $verdict; untimed: [lrange $untimed 0 4]"
  exit 1
}
if {$worst < 0} {
  puts "SCAN ENABLE FAIL: $verdict"
  exit 1
}
puts "SCAN ENABLE PASS: $verdict"
