# SPARE CELLS
# Groups of spare gates and one spare scan flop stand on a regular grid over the rows, with extra
# groups where the control registers gather. They go in after global placement and scan stitching,
# FIXED, so that legalization places the logic around them and the chains never see them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# GROUP CONTENTS
# Two rows, so that a group fits the rows of an SRAM channel. The tie cell drives every input.
set group_rows {
  {tie TIELOx1_ASAP7_75t_L inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L nand2 NAND2x2_ASAP7_75t_L
   nor2 NOR2x2_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L}
  {xor2 XOR2x2_ASAP7_75t_L buf BUFx4_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L}
}
set row_widths {}
foreach cells $group_rows {
  set width 0
  foreach {role name} $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare master $name not found"
    }
    incr width [$master getWidth]
  }
  lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# FREE ROW INTERVALS
# Rows are indexed by their y. Fixed cells (taps, macros and placed groups) take their sites out.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] [$box xMin]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc free_intervals {y} {
  upvar rows rows
  if {![dict exists $rows $y]} { return {} }
  set intervals {}
  foreach row [dict get $rows $y] {
    lappend intervals [lrange $row 0 1]
  }
  return $intervals
}
set free [dict create]
dict for {y row_list} $rows {
  dict set free $y [free_intervals $y]
}
proc take {y xmin xmax} {
  upvar free free
  if {![dict exists $free $y]} return
  set kept {}
  foreach interval [dict get $free $y] {
    lassign $interval low high
    if {$xmax <= $low || $xmin >= $high} {
      lappend kept $interval
      continue
    }
    if {$xmin > $low} { lappend kept [list $low $xmin] }
    if {$xmax < $high} { lappend kept [list $xmax $high] }
  }
  dict set free $y $kept
}
foreach inst [$block getInsts] {
  if {[lsearch -exact {FIXED FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} continue
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [$box xMin] [$box xMax]
  }
}

# SPOT SEARCH
# The legal spot nearest to a point, by Manhattan distance, whose two rows both hold the group's
# width at the same x on the site grid.
proc site_step {y} {
  upvar rows rows
  return [lindex [dict get $rows $y] 0 3]
}
proc row_origin {y x} {
  upvar rows rows
  foreach row [dict get $rows $y] {
    if {$x >= [lindex $row 0] && $x < [lindex $row 1]} { return [lindex $row 4] }
  }
  return [lindex [dict get $rows $y] 0 4]
}
proc nearest_spot {px py} {
  upvar free free rows rows row_height row_height group_width group_width
  set best {}
  set best_cost inf
  foreach y [lsort -integer [dict keys $free]] {
    set upper [expr {$y + $row_height}]
    if {![dict exists $free $upper]} continue
    set dy [expr {abs(($y + $row_height) - $py)}]
    if {$dy >= $best_cost} continue
    set step [site_step $y]
    foreach low_interval [dict get $free $y] {
      foreach high_interval [dict get $free $upper] {
        set low [expr {max([lindex $low_interval 0], [lindex $high_interval 0])}]
        set high [expr {min([lindex $low_interval 1], [lindex $high_interval 1])}]
        set origin [row_origin $y $low]
        set first [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]
        set last [expr {$origin + (($high - $group_width - $origin) / $step) * $step}]
        if {$last < $first} continue
        set x [expr {$origin + round(double($px - $group_width / 2 - $origin) / $step) * $step}]
        set x [expr {min(max($x, $first), $last)}]
        set cost [expr {$dy + abs($x + $group_width / 2 - $px)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y]
        }
      }
    }
  }
  return $best
}

# NETS
# The spare flops hang on the ring clock, the domain of every configuration and status register, so a
# fix there rewires only D and Q. They then cost a quarter of the clock power that they would on clk.
set clock_net [[$block findBTerm ring_clk] getNet]
if {$clock_net eq "NULL"} {
  error "ring_clk has no net"
}

# GROUP PLACEMENT
set groups {}
proc place_group {number x y} {
  upvar block block db db group_rows group_rows row_height row_height clock_net clock_net rows rows groups groups \
    free free
  set name [format "spare_g%03d" $number]
  set tie_net [odb::dbNet_create $block ${name}_lo]
  set row_y $y
  set cells {}
  foreach row_cells $group_rows {
    set orient [lindex [dict get $rows $row_y] 0 2]
    set cell_x $x
    foreach {role master_name} $row_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$role eq "tie" && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      # The flop stays free of dont-touch until its clock tree is built.
      if {$role ne "flop"} {
        $inst setDoNotTouch 1
      }
      take $row_y $cell_x [expr {$cell_x + [$master getWidth]}]
      set cell_x [expr {$cell_x + [$master getWidth]}]
      lappend cells $inst
    }
    incr row_y $row_height
  }
  $tie_net setDoNotTouch 1
  lappend groups [list $number [expr {$x}] [expr {$y + $row_height}]]
}

# REGULAR GRID
# A grid point over an SRAM moves to the nearest legal spot, which is most often its channel. A spot
# that lands within half a pitch of a group already placed is dropped, so that groups don't pile up
# at the edges of the SRAMs.
# The core is cut into equal grid cells no larger than the pitch, and each cell's centre is a grid point.
set columns [expr {int(ceil(double([$core dx]) / ($::env(LDC_SPARE_PITCH_X) * $dbu)))}]
set grid_rows [expr {int(ceil(double([$core dy]) / ($::env(LDC_SPARE_PITCH_Y) * $dbu)))}]
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $grid_rows}]
set number 0
set dropped 0
proc crowded {x y} {
  upvar groups groups pitch_x pitch_x pitch_y pitch_y group_width group_width
  foreach group $groups {
    lassign $group - gx gy
    if {abs($gx + $group_width / 2 - $x) < $pitch_x / 2 && abs($gy - $y) < $pitch_y / 2} { return 1 }
  }
  return 0
}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set px [expr {[$core xMin] + ($column * 2 + 1) * $pitch_x / 2}]
    set py [expr {[$core yMin] + ($row * 2 + 1) * $pitch_y / 2}]
    set spot [nearest_spot $px $py]
    if {$spot eq ""} {
      error "no legal spot for a spare group near ($px, $py)"
    }
    lassign $spot x y
    if {[crowded [expr {$x + $group_width / 2}] [expr {$y + $row_height}]]} {
      incr dropped
      continue
    }
    place_group $number $x $y
    incr number
  }
}
set grid_groups $number

# CONTROL LOGIC
# Late fixes are most likely in the ring and configuration logic, the patch tags and the output
# control, so every grid cell that holds many of their registers gets a second group at their centre.
set control_patterns {u_ring_node.* u_config_sync.* u_patch_file.* u_output.*}
set data_patterns {u_patch_file.u_store.* u_output.g_entry* u_output.rgb_data*}
set control [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  set is_control 0
  foreach pattern $control_patterns {
    if {[string match $pattern $name]} { set is_control 1 }
  }
  foreach pattern $data_patterns {
    if {[string match $pattern $name]} { set is_control 0 }
  }
  if {!$is_control} continue
  set box [$inst getBBox]
  set column [expr {([$box xMin] - [$core xMin]) / $pitch_x}]
  set row [expr {([$box yMin] - [$core yMin]) / $pitch_y}]
  dict lappend control [list $column $row] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set threshold $::env(LDC_SPARE_CONTROL_REGISTERS)
foreach cell [lsort [dict keys $control]] {
  set points [dict get $control $cell]
  if {[llength $points] < $threshold} continue
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set spot [nearest_spot [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  if {$spot eq ""} {
    error "no legal spot for a control spare group in grid cell $cell"
  }
  place_group $number {*}$spot
  incr number
}

global_connect

set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "grid_pitch_um [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}]"
puts $report "grid_points [expr {$columns * $grid_rows}]"
puts $report "grid_groups $grid_groups"
puts $report "grid_points_dropped $dropped"
puts $report "control_groups [expr {$number - $grid_groups}]"
puts $report "control_threshold_registers $threshold"
foreach cell [lsort [dict keys $control]] {
  puts $report "control_registers_in_cell $cell [llength [dict get $control $cell]]"
}
close $report
puts "Placed $number spare groups: $grid_groups on the grid ($dropped grid points dropped), [expr {$number - $grid_groups}] over control logic"
