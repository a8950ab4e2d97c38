set started [clock seconds]

# INPUTS
foreach name {FLOW_HOME LDC_ODB LDC_SPEF LDC_SDC LDC_CLK_PERIOD LDC_HOLD_MARGIN LDC_REPORT LDC_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HOLD SURPLUS FAIL: $name is not set"
    exit 1
  }
}
foreach name {LDC_ODB LDC_SPEF LDC_SDC} {
  if {![file isfile $::env($name)]} {
    puts "HOLD SURPLUS FAIL: $name names a missing file: $::env($name)"
    exit 1
  }
}
if {[info exists ::env(LDC_DEF)] && ![file isfile $::env(LDC_DEF)]} {
  puts "HOLD SURPLUS FAIL: LDC_DEF names a missing file: $::env(LDC_DEF)"
  exit 1
}
set margin $::env(LDC_HOLD_MARGIN)
if {![string is double -strict $margin]} {
  puts "HOLD SURPLUS FAIL: LDC_HOLD_MARGIN is $margin, not a number of ps"
  exit 1
}
foreach name {LDC_REPORT LDC_LIST} {
  if {![file isdirectory [file dirname $::env($name)]]} {
    puts "HOLD SURPLUS FAIL: the folder of $name does not exist: $::env($name)"
    exit 1
  }
}

# LIBRARIES
# The fast corner alone, so every early arrival and hold check below is the FF one.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {abs([sta::time_ui_sta 1] / 1e-12 - 1) > 1e-6} {
  puts "HOLD SURPLUS FAIL: the libraries do not give times in ps"
  exit 1
}

# DESIGN
# The database is only read, never written. A database written by a newer OpenDB than this openroad
# reads is refused, and then the DEF of the same layout in LDC_DEF stands in for it.
if {[catch {read_db $::env(LDC_ODB)} refusal]} {
  if {![info exists ::env(LDC_DEF)]} {
    puts "HOLD SURPLUS FAIL: the database could not be read ($refusal), and LDC_DEF names no DEF of the layout"
    exit 1
  }
  puts "HOLD SURPLUS: the database could not be read ($refusal), so the layout is read from $::env(LDC_DEF)"
  read_def $::env(LDC_DEF)
  set layout "$::env(LDC_DEF) (DEF, because read_db refused $::env(LDC_ODB): $refusal)"
} else {
  set layout "$::env(LDC_ODB) (database)"
}
read_spef $::env(LDC_SPEF)

# CONSTRAINTS
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(LDC_SDC)

# HOLD CELLS
set cells {}
foreach cell [get_cells -quiet -regexp {hold[0-9]+}] {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    lappend cells $cell
  }
}
if {![llength $cells]} {
  puts "HOLD SURPLUS FAIL: the layout has no instance named hold<number>"
  exit 1
}
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]
set slack_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Most hold slack first, so that a chain of hold cells gives up its slackest member before the others.
set candidates {}
set masters {}
foreach cell $cells {
  set master [get_property $cell ref_name]
  dict incr masters $master
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $output slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    set slack -1e9
  }
  lappend candidates [list [get_full_name $cell] $master $slack]
}
set candidates [lsort -real -decreasing -index 2 $candidates]

proc early_arrivals {pin} {
  lmap edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      return {}
    }
    set arrival
  }
}

# REMOVAL
suppress_message RSZ 26
set removed {}
set removed_area 0.0
set driver_guard 3.0
set kept [dict create "surplus below the margin" 0 "driver's other loads near the margin" 0 \
  "no finite hold slack" 0 "not a buffer" 0 "no driving pin" 0 "refused by remove_buffers" 0]
set first_breach ""
foreach candidate $candidates {
  lassign $candidate name master
  if {![regexp {^(HB|BUF)} $master]} {
    dict incr kept "not a buffer"
    continue
  }
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    puts "HOLD SURPLUS FAIL: $name is no longer in the netlist"
    exit 1
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $output slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    dict incr kept "no finite hold slack"
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  set driven [early_arrivals $output]
  set driving [expr {[llength $driver] == 1 ? [early_arrivals $driver] : {}}]
  if {![llength $driven] || ![llength $driving]} {
    dict incr kept "no driving pin"
    continue
  }
  set delay [tcl::mathfunc::max {*}[lmap out $driven in $driving { expr {$out - $in} }]]
  if {$slack - $delay < $margin + 1} {
    dict incr kept "surplus below the margin"
    continue
  }

  # The removed cell's input pin leaves the driver's extracted network, so the driver reads a lighter
  # load and its other loads read up to a few ps less hold slack (2.6 ps at most on release 1.3).
  set others_slack ""
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == input"] {
    if {$load eq $input} continue
    set load_slack [get_property $load slack_min]
    if {[string is double -strict $load_slack] && ($others_slack eq "" || $load_slack < $others_slack)} {
      set others_slack $load_slack
    }
  }
  if {$others_slack ne "" && $others_slack < $margin + $driver_guard} {
    dict incr kept "driver's other loads near the margin"
    continue
  }

  # Exactly one name that is known to exist goes to remove_buffers, which with no match removes every
  # buffer in the design.
  remove_buffers $name
  if {[llength [get_cells -quiet $name]]} {
    dict incr kept "refused by remove_buffers"
    continue
  }
  lappend removed [list $name $master $slack $delay]
  set lib_master [[ord::get_db] findMaster $master]
  set removed_area [expr {$removed_area + double([$lib_master getWidth]) * [$lib_master getHeight] \
    / [$block getDbUnitsPerMicron] ** 2}]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$first_breach eq "" && $worst < $margin && $slack_before >= $margin} {
    set first_breach [format "%s (removal %d), after which the worst hold slack is %.2f ps" \
      $name [llength $removed] $worst]
  }
}

# CHECKS
set slack_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set instances_after [llength [$block getInsts]]
if {$instances_before - $instances_after != [llength $removed]} {
  puts "HOLD SURPLUS FAIL: [expr {$instances_before - $instances_after}] instances left the netlist for\
 [llength $removed] hold cells removed"
  exit 1
}
set verdict [expr {$slack_after >= $margin ? "PASS" : "FAIL"}]
set elapsed [expr {[clock seconds] - $started}]

# LIST
set list [open $::env(LDC_LIST) w]
puts $list "name\tmaster\tslack_ps\tdelay_ps"
foreach row $removed {
  lassign $row name master slack delay
  puts $list [format "%s\t%s\t%.2f\t%.2f" $name $master $slack $delay]
}
close $list

# REPORT
set removed_masters {}
foreach row $removed {
  dict incr removed_masters [lindex $row 1]
}
set report [open $::env(LDC_REPORT) w]
puts $report "Hold cells that could be removed with FF hold still meeting a margin, on the sign-off extraction"
puts $report ""
puts $report "Hold cells are the instances named hold<number> that hold repair inserted. They are tried one at a"
puts $report "time, the one with most hold slack through it first. The delay a cell adds is the early arrival at"
puts $report "its output less the early arrival at the driver of its input net, the larger of rise and fall. Its"
puts $report "slack is the worst hold slack through its output. The cell is removed when that slack less that"
puts $report "delay is at least the margin plus 1 ps, and timing is updated before the next cell is tried."
puts $report "A removed cell's output net loses its extracted parasitics, and its loads join the input net"
puts $report "without wire or pin load of their own in the extraction. The merged net therefore reads less wire"
puts $report "delay than the routed one would, which can only make hold read worse than it will be. The"
puts $report "driver also loses the cell's input pin load and reads faster, so a cell is kept as well when the"
puts $report [format "worst hold slack through the driver's other loads is below the margin plus %.0f ps." $driver_guard]
puts $report "Setup is not judged, because a removal only makes paths faster. Hold is judged in functional mode"
puts $report "at FF alone, not at SS or TT nor in shift mode."
puts $report ""
puts $report "Layout: $layout"
puts $report "Parasitics: $::env(LDC_SPEF)"
puts $report "Constraints: $::env(LDC_SDC), core period $::env(LDC_CLK_PERIOD) ps"
puts $report [format "Required worst hold slack: %.2f ps" $margin]
puts $report ""
puts $report "Hold cells: [llength $cells] ([join [lmap {master count} $masters { string cat "$master $count" }] {, }])"
puts $report [format "Worst hold slack before: %.2f ps, hold TNS before: %.2f ps" $slack_before $tns_before]
puts $report [format "Removed: %d (%s), %.2f um2 of cell area" [llength $removed] \
  [join [lmap {master count} $removed_masters { string cat "$master $count" }] {, }] $removed_area]
puts $report "Kept: [expr {[llength $cells] - [llength $removed]}]\
 ([join [lmap {reason count} $kept { if {!$count} continue; string cat "$count $reason" }] {, }])"
puts $report [format "Worst hold slack after: %.2f ps, hold TNS after: %.2f ps" $slack_after $tns_after]
if {$slack_before < $margin} {
  puts $report "The layout misses the margin before any removal."
}
if {$first_breach ne ""} {
  puts $report "First removal that took the worst hold slack below the margin: $first_breach"
}
puts $report "Result: $verdict"
puts $report "Runtime: $elapsed s"
puts $report ""
close $report
report_checks -path_delay min -digits 2 >> $::env(LDC_REPORT)

puts [format "HOLD SURPLUS: %d of %d hold cells removable at %.2f ps, worst hold slack %.2f ps before and\
 %.2f ps after, %d s" [llength $removed] [llength $cells] $margin $slack_before $slack_after $elapsed]
if {$verdict ne "PASS"} {
  puts [format "HOLD SURPLUS FAIL: the worst hold slack after removal is %.2f ps, below the margin of %.2f ps" \
    $slack_after $margin]
  exit 1
}
