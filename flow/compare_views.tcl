set platform $::env(FLOW_HOME)/platforms/asap7
set corner [dict get {slow SS fast FF} $::env(LDC_CORNER)]
set view_lib $::env(LDC_VIEW_LIB)
set output_load 3.0

# FLAT DESIGN
# The final netlist with its parasitics and this corner's libraries, timed under the constraints that
# the views were written with, in the functional mode that sign-off times.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_def $::env(LDC_DEF)
read_spef $::env(LDC_SPEF)

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(LDC_VIEW_SDC)
set_clock_latency -source 0 [all_clocks]

# The views carry the block alone, so the top adds its own uncertainty. The flat figures leave it out
# too, and every output drives the load that the views are read at.
set_clock_uncertainty 0 [all_clocks]
set_load $output_load [all_outputs]

# FLAT FIGURES
# Setup and hold count from the clock edge at the clock port, the time by which an input must have
# settled and the time for which it must stay. Outputs give the port's arrival after that edge.
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no timed path $args"
  }
  return [lindex $ends 0]
}

proc port_arrival {path} {
  get_property [lindex [get_property $path points] 0] arrival
}

proc input_figures {port clock} {
  set period [get_property [get_clocks $clock] period]
  set path [worst_path -from [get_ports $port] -to [get_clocks $clock] -path_delay max]
  set setup [expr {$period - [get_property $path slack] - [port_arrival $path]}]
  set path [worst_path -from [get_ports $port] -to [get_clocks $clock] -path_delay min]
  set hold [expr {[port_arrival $path] - [get_property $path slack]}]
  list $setup $hold
}

proc output_figures {clock port} {
  set late [get_property [worst_path -from [get_clocks $clock] -to [get_ports $port] -path_delay max] points]
  set early [get_property [worst_path -from [get_clocks $clock] -to [get_ports $port] -path_delay min] points]
  list [get_property [lindex $late end] arrival] [get_property [lindex $early end] arrival]
}

# Rising-edge clock arrival at the registers, early, late and their mean, and the range with the SRAM
# macros.
proc insertion_figures {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set times [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    if {[string match "fake*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $times
    } else {
      lappend registers $times
    }
  }
  set early [lmap times $registers { lindex $times 0 }]
  set late [lmap times $registers { lindex $times 1 }]
  set all_early [concat $early [lmap times $macros { lindex $times 0 }]]
  set all_late [concat $late [lmap times $macros { lindex $times 1 }]]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $registers])}]
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean \
    [tcl::mathfunc::min {*}$all_early] [tcl::mathfunc::max {*}$all_late] [llength $registers] [llength $macros]
}

# VIEW FIGURES
# The view's tables are read at zero slew on the clock and data pins, as in the flat timing. An output
# table counts the pin's own capacitance in its load, as a timer at the top does. Early arcs of an
# output are the groups with an sdf_cond.
set stream [open $view_lib]
set liberty [read $stream]
close $stream

set templates {}
foreach {match name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $liberty] {
  set axes {}
  foreach axis {1 2} {
    if {[regexp "variable_$axis : (\\w+)" $body -> variable]} {
      regexp "index_$axis\\(\"(\[^\"\]+)\"\\)" $body -> index
      lappend axes $variable [split $index ,]
    }
  }
  dict set templates $name $axes
}

proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set at $open} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return [string range $text $open+1 $at-1]
        }
      }
    }
  }
  error "unbalanced group at $start"
}

proc table_value {template rows load} {
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  set row 0
  set column 0
  set axis 0
  foreach {variable index} [dict get $::templates $template] {
    if {[string match "*transition" $variable]} {
      if {[lindex $index 0] != 0} {
        error "table $template does not start at zero slew"
      }
    } elseif {$variable eq "total_output_net_capacitance"} {
      set last [expr {[llength $index] - 2}]
      for {set at 0} {$at < $last && [lindex $index $at+1] < $load} {incr at} {}
      set low [lindex $index $at]
      set high [lindex $index $at+1]
      set fraction [expr {($load - $low) / ($high - $low)}]
      set values [lindex $rows 0]
      if {$axis == 0 && [llength $rows] > 1} {
        set values [lmap row $rows { lindex $row 0 }]
      }
      return [expr {[lindex $values $at] + $fraction * ([lindex $values $at+1] - [lindex $values $at])}]
    } else {
      error "table $template has the unexpected axis $variable"
    }
    incr axis
  }
  return [lindex $rows 0 0]
}

# {timing_type early table} -> values, for the arcs of one pin to one related pin.
proc view_arcs {pin related load} {
  set start [string first "pin(\"$pin\") \{" $::liberty]
  if {$start < 0} {
    error "the view has no pin $pin"
  }
  set body [group_body $::liberty $start]
  if {$load > 0} {
    regexp {capacitance : ([0-9.]+)} $body -> own
    set load [expr {$load + $own}]
  }
  set found {}
  set at 0
  while {[set at [string first "timing() \{" $body $at]] >= 0} {
    set timing [group_body $body $at]
    incr at [string length $timing]
    if {![regexp {related_pin : "([^"]+)"} $timing -> from]} {
      set from $pin
    }
    if {$from ne $related} continue
    regexp {timing_type : (\w+)} $timing -> type
    set early [string match "*sdf_cond*" $timing]
    set pattern {(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\) \{\s*values\(([^\)]*)\)}
    foreach {match table template values} [regexp -all -inline $pattern $timing] {
      set rows [lmap {match row} [regexp -all -inline {"([^"]*)"} $values] { split $row , }]
      dict lappend found [list $type $early $table] [table_value $template $rows $load]
    }
  }
  return $found
}

proc view_value {arcs type early tables pick} {
  set values {}
  foreach table $tables {
    if {[dict exists $arcs [list $type $early $table]]} {
      lappend values {*}[dict get $arcs [list $type $early $table]]
    }
  }
  if {![llength $values]} {
    error "the view has no $type arc ($tables)"
  }
  tcl::mathfunc::$pick {*}$values
}

# REPORT
# The view's delay tables, clock tree paths included, leave out the derate for on-chip variation. A
# timer at the top applies its own to the view's arcs as to any cell's, at the 5% that sign-off asks
# of every level. The setup and hold tables include it.
set early_derate 0.95
set late_derate 1.05
set lines {}
proc row {arc figure view derate flat} {
  set derated [expr {$view * $derate}]
  lappend ::lines [format "%-30s %-14s %8.1f %8.1f %8.1f %8.1f" $arc $figure $view $derated $flat [expr {$derated - $flat}]]
}

foreach {port clock} {raw_data[0] clk rgb_ready clk ring_in_data[0] ring_clk} {
  set arcs [view_arcs $port $clock 0]
  lassign [input_figures $port $clock] setup hold
  row "$port to $clock" setup [view_value $arcs setup_rising 0 {rise_constraint fall_constraint} max] 1 $setup
  row "$port to $clock" hold [view_value $arcs hold_rising 0 {rise_constraint fall_constraint} max] 1 $hold
}

foreach {clock port} {clk rgb_data[0] clk rgb_valid clk raw_ready ring_clk ring_out_data[0] ring_clk ring_out_valid} {
  set arcs [view_arcs $port $clock $output_load]
  lassign [output_figures $clock $port] late early
  row "$clock to $port" "delay, late" [view_value $arcs rising_edge 0 {cell_rise cell_fall} max] $late_derate $late
  row "$clock to $port" "delay, early" [view_value $arcs rising_edge 1 {cell_rise cell_fall} min] $early_derate $early
}

set notes {}
foreach clock {clk ring_clk} {
  set arcs [view_arcs $clock $clock 0]
  lassign [insertion_figures $clock] early late mean all_early all_late registers macros
  row "$clock insertion" min [view_value $arcs min_clock_tree_path 0 cell_rise min] $early_derate $all_early
  row "$clock insertion" max [view_value $arcs max_clock_tree_path 0 cell_rise max] $late_derate $all_late
  if {$macros} {
    lappend notes [format "%s reaches %d registers and %d SRAM macros between %.1f and %.1f ps, its registers alone\
      between %.1f and %.1f ps with a mean of %.1f ps." $clock $registers $macros $all_early $all_late $early $late $mean]
  } else {
    lappend notes [format "%s reaches %d registers between %.1f and %.1f ps with a mean of %.1f ps." \
      $clock $registers $all_early $all_late $mean]
  }
}

set stream [open $::env(LDC_REPORT) w]
puts $stream "Timing view [file tail $view_lib] against flat timing of the final netlist at the $corner corner"
puts $stream ""
puts $stream "Flat timing reads the final DEF and SPEF with [file tail $::env(LDC_VIEW_SDC)], holds scan_en at 0 and sets"
puts $stream "no clock uncertainty. Times are in ps from the clock edge at the clock port, with zero slew on"
puts $stream "the clock and input ports and $output_load fF on each output. Setup is the latest arrival before"
puts $stream "the next edge and hold the earliest change after the edge, each for the worst register of the"
puts $stream "port. Insertion is the rising clock's arrival at its registers and SRAM macros. The derated"
puts $stream "column applies $early_derate and $late_derate to the view's early and late delays, and the difference"
puts $stream "is the derated figure less the flat one."
puts $stream ""
puts $stream [format "%-30s %-14s %8s %8s %8s %8s" arc figure view derated flat difference]
puts $stream [join $lines \n]
puts $stream ""
puts $stream [join $notes \n]
close $stream
puts "VIEW COMPARE WRITTEN: [file tail $::env(LDC_REPORT)], [llength $lines] figures at $corner"
