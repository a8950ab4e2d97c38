set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# CELL AREA
# Every flop is swapped for its scan twin after the floorplan, so the twin's area counts.
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}
set synthesized_area $cell_area
if {[info exists ::env(LDC_CELL_AREA)] && $::env(LDC_CELL_AREA) ne ""} {
  set cell_area $::env(LDC_CELL_AREA)
} else {
  set cell_area [expr {$cell_area + $scan_growth}]
}

# OUTLINE
# The height is a whole number of rail pairs and the width a whole number of sites. The core stands
# inside the die by whole rows at the top and bottom and whole sites at the sides, so that the rails,
# the edge rows and the SRAMs keep off the outline while the rows stay on the die's track grid.
set utilization $::env(LDC_UTILIZATION)
set aspect $::env(LDC_ASPECT)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {2 * $row_height * ceil(sqrt($core_area / $aspect) / (2 * $row_height))}]
set width [expr {$site_width * round($aspect * $height / $site_width)}]
set inset_x [expr {$::env(LDC_EDGE_SITES) * $site_width}]
set inset_y [expr {$::env(LDC_EDGE_ROWS) * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset_x $inset_y [expr {$width - $inset_x}] [expr {$height - $inset_y}]]

set report [open $::env(REPORTS_DIR)/die_size.txt w]
puts $report [format "synthesized_cell_area_um2 %.1f" $synthesized_area]
puts $report [format "scan_swap_growth_um2 %.1f" $scan_growth]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "target_utilization %.2f" $utilization]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "aspect %.3f" $aspect]
puts $report [format "die_width_um %.3f" $width]
puts $report [format "die_height_um %.3f" $height]
puts $report [format "die_area_um2 %.1f" [expr {$width * $height}]]
puts $report [format "core_inset_um %.3f %.3f" $inset_x $inset_y]
puts $report [format "core_area_after_inset_um2 %.1f" [expr {($width - 2 * $inset_x) * ($height - 2 * $inset_y)}]]
close $report
puts "Die $width x $height um from cell area $cell_area um2 and macro area $macro_area um2"
