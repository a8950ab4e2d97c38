set platform $::env(FLOW_HOME)/platforms/asap7
set sdc_files $::env(LDC_HANDOFF_SDCS)

# DESIGN
# A plain session, as the top sees the block: the kit, the slow libraries and the hand-off netlist.
# The notes that every read of the kit gives are silenced, so that only the verdict is printed.
suppress_message ODB 227
suppress_message ODB 394
suppress_message STA 1212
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
read_verilog $::env(LDC_NETLIST)
link_design ldc

set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_input_delay
  set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
  set_case_analysis set_timing_derate set_driving_cell set_drive set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout set_operating_conditions group_path
}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set port_pattern {get_ports (?:\{([^\}]+)\}|([^\s\]\{]+))}

# CONSTRAINTS
# Each file is read into a mode of its own. Every line must be a plain SDC command that names
# existing objects, and every port other than a clock must carry a delay.
set failures {}
if {![llength $sdc_files]} {
  lappend failures "no hand-off SDC named"
}
set totals {clocks 0 delays 0 exceptions 0}
foreach sdc $sdc_files {
  set name [file tail $sdc]
  if {![file readable $sdc]} {
    lappend failures "$name is missing"
    continue
  }
  set stream [open $sdc]
  set text [string map [list \\\n " "] [read $stream]]
  close $stream

  set clocks {}
  set clock_sources {}
  set delayed {}
  set exceptions 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command ni $sdc_commands} {
      lappend failures "$name: '$command' is no SDC command"
    } elseif {[string match "*-reference_pin*" $line]} {
      lappend failures "$name: a delay still names a reference pin"
    }
    switch -- $command {
      create_clock {
        lappend clocks [lindex [regexp -inline -- {-name (\S+)} $line] 1]
        foreach {match braced plain} [regexp -all -inline -- $port_pattern $line] {
          lappend clock_sources {*}$braced {*}$plain
        }
      }
      set_input_delay - set_output_delay {
        foreach {match braced plain} [regexp -all -inline -- $port_pattern $line] {
          lappend delayed {*}$braced {*}$plain
        }
      }
      default {
        if {$command in $exception_commands} {
          incr exceptions
        }
      }
    }
  }

  # with_output_to_variable turns an error into its result, so the read runs under a catch of its own.
  set mode [file rootname $name]
  set code [with_output_to_variable reading [list catch [list read_sdc -mode $mode $sdc] ::read_error]]
  if {$code} {
    lappend failures "$name: $::read_error"
  }
  foreach line [split $reading \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      lappend failures "$name: [string trim $line]"
    }
  }

  set delayed [lsort -unique $delayed]
  foreach port $ports {
    if {$port ni $delayed && $port ni $clock_sources} {
      lappend failures "$name: port $port has no input or output delay"
    }
  }
  if {[llength $clocks] != 2} {
    lappend failures "$name: [llength $clocks] clocks, not 2"
  }
  dict incr totals clocks [llength $clocks]
  dict incr totals delays [llength $delayed]
  dict incr totals exceptions $exceptions
}

# VERDICT
set names [join [lmap sdc $sdc_files { file tail $sdc }] ", "]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAIL and [expr {[llength $failures] - 20}] more"
  }
  puts "HANDOFF SDC FAIL: [llength $failures] faults in $names"
  exit 1
}
dict with totals {
  puts "HANDOFF SDC PASS: [llength $sdc_files] files ($names) read against the hand-off netlist,\
    $clocks clocks, $delays port delays, $exceptions exceptions"
}
