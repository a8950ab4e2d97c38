# M7 TRACK RESERVATION
# The top owns every third vertical M7 track, counted from the die's left edge (k mod 3 = 0), for the
# buses that cross the block. An obstruction of one wire width on each of them keeps every block wire,
# via and pin off those tracks. The obstructions go in right after the power grid, whose M7 straps
# stand on the block's own tracks by construction: pdngen, seeing them, drops nearly every via to
# the straps on k mod 3 = 1.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
for {set k 0} {$k < [llength $tracks]} {incr k 3} {
  set x [lindex $tracks $k]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "Reserved $reserved of [llength $tracks] M7 tracks for the top"
