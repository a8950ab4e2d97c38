read_db $::env(LDC_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The reservation obstructions only steer the block's router, so the abstract is written without them.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef -bloat_occupied_layers $::env(LDC_LEF).full

# M7 RESERVATION
# The abstract blocks every layer in use over the die. On M7 that cover is cut into strips between
# the top's tracks (k mod 3 = 0), each strip a wire width and a spacing clear of them, so the top can
# route over the block on those tracks. The block's own M7 wires are all of the minimum width, so the
# strips carry that width as their design rule width, and the top's router spaces its wires by it
# rather than by the wide-metal rule of a strip's drawn width.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set die [$block getDieArea]
set strips {}
set reserved {}
for {set k 0} {$k < [llength $tracks]} {incr k 3} {
  lappend reserved [lindex $tracks $k]
}
set left [$die xMin]
foreach x $reserved {
  if {$x - $clearance > $left} {
    lappend strips [list $left [expr {$x - $clearance}]]
  }
  set left [expr {$x + $clearance}]
}
if {$left < [$die xMax]} {
  lappend strips [list $left [$die xMax]]
}

set source [open $::env(LDC_LEF).full]
set text [read $source]
close $source
set pattern {(\n *LAYER M7 ;\n)( *RECT [^\n]*\n)+}
if {![regexp -indices $pattern $text match]} {
  error "the abstract has no M7 obstruction to cut"
}
set rects [format "\n    LAYER M7 DESIGNRULEWIDTH %.3f ;\n" [expr {double([$m7 getWidth]) / $dbu}]]
foreach strip $strips {
  lassign $strip x0 x1
  append rects [format "     RECT %.4f %.4f %.4f %.4f ;\n" [expr {double($x0) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}
set text [string replace $text [lindex $match 0] [lindex $match 1] $rects]
set lef [open $::env(LDC_LEF) w]
puts -nonewline $lef $text
close $lef
file delete $::env(LDC_LEF).full
puts "Abstract with [llength $strips] M7 strips beside [llength $reserved] reserved tracks"

# M7 BLOCKAGE FOR THE TOP
# The same strips, in microns, one rectangle a line.
set blockage [open $::env(LDC_M7_BLOCKAGE) w]
puts $blockage "# layer x0 y0 x1 y1 (um), block origin at the die's lower left corner"
foreach strip $strips {
  lassign $strip x0 x1
  puts $blockage [format "M7 %.4f %.4f %.4f %.4f" [expr {double($x0) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}
close $blockage

# PIN ORDER
# Every signal pin by edge, west and east from south to north, north and south from west to east.
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] <= [$die xMin]} {
    set edge W
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge E
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge S
  } else {
    set edge N
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend pins [list $edge [expr {$edge in {W E} ? $y : $x}] [$bterm getName] $layer $x $y]
}
set order [open $::env(LDC_PIN_ORDER_OUT) w]
puts $order "# edge position pin layer x y (um)"
foreach edge {N E S W} {
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position name layer x y
    puts $order [format "%s %9.3f %s %s %.3f %.3f" $edge $position $name $layer $x $y]
  }
}
close $order
