# HOLD TRIM
# Hold repair before routing works on estimated wires, and on release 1.3's layout 1,688 of its 2,954 hold
# cells could go with FF hold still at 6 ps on sign-off's extraction. On the extracted layout, each hold cell
# whose removal leaves the worst hold slack through it at least LDC_HOLD_TRIM_MARGIN plus 1 ps goes, the one
# with most slack first and with timing updated after each. The cell's delay is the early arrival at its
# output less that at its driver. A removed cell's input pin leaves its driver's extracted net, which speeds
# the driver by up to 2.6 ps, so a cell also stays when the driver's other loads have less than the margin
# plus 3 ps. The trim follows hold repair, so nothing puts the cells back, and the nets whose pins change are
# routed again.
set trim_margin $::env(LDC_HOLD_TRIM_MARGIN)
set trim_candidates {}
foreach cell [get_cells -quiet -regexp {hold[0-9]+}] {
  set name [get_full_name $cell]
  if {![regexp {^hold[0-9]+$} $name] || ![regexp {^(HB|BUF)} [get_property $cell ref_name]]} continue
  set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  lappend trim_candidates [list $name $slack]
}
set trim_total [llength [get_cells -quiet -regexp {hold[0-9]+}]]

proc early_arrivals {pin} {
  lmap edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      return {}
    }
    set arrival
  }
}

suppress_message RSZ 26
set trimmed 0
foreach candidate [lsort -real -decreasing -index 1 $trim_candidates] {
  set name [lindex $candidate 0]
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "hold trim: $name is no longer in the netlist"
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $output slack_min]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {![string is double -strict $slack] || abs($slack) > 1e6 || [llength $driver] != 1} continue
  set driven [early_arrivals $output]
  set driving [early_arrivals $driver]
  if {![llength $driven] || ![llength $driving]} continue
  set delay [tcl::mathfunc::max {*}[lmap late_pin $driven early_pin $driving { expr {$late_pin - $early_pin} }]]
  if {$slack - $delay < $trim_margin + 1} continue

  set others_slack ""
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == input"] {
    if {$load eq $input} continue
    set load_slack [get_property $load slack_min]
    if {[string is double -strict $load_slack] && ($others_slack eq "" || $load_slack < $others_slack)} {
      set others_slack $load_slack
    }
  }
  if {$others_slack ne "" && $others_slack < $trim_margin + 3} continue

  # With LDC_HOLD_TRIM_KEEP_SRAM set, a cell whose output reaches an SRAM pin stays. On a trial of the compact
  # derivative the trim took such cells off the write-data nets, which fan out to all four banks, and after the
  # ECO's route those pins read up to 26 ps below the trim's estimate, so the hold round put 1,240 to 1,360
  # buffers back.
  if {[info exists ::env(LDC_HOLD_TRIM_KEEP_SRAM)] && $::env(LDC_HOLD_TRIM_KEEP_SRAM)} {
    set to_sram 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[string match fake* [get_property [get_cells -of_objects $load] ref_name]]} { set to_sram 1 }
    }
    if {$to_sram} continue
  }

  # remove_buffers with no match removes every buffer, so it gets exactly one name that exists.
  remove_buffers $name
  if {[llength [get_cells -quiet $name]]} {
    error "hold trim: remove_buffers left $name in place"
  }
  incr trimmed
}
puts "Hold trim: $trimmed of $trim_total hold cells removed at a margin of $trim_margin ps"
