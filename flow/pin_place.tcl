set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# PIN ORDER
# Sections #N, #S, #E and #W list regular expressions of port names. North and south pins run from
# west to east, east and west pins from south to north; the bits of a bus go in ascending order.
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set order [open $::env(LDC_PIN_ORDER)]
set edge ""
set assigned {}
set edges {}
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^#([NSEW])$} $line -> edge]} continue
  set matched [lsort -dictionary [lsearch -all -inline -regexp $ports "^(${line})\$"]]
  if {$edge eq "" || ![llength $matched]} {
    error "pin order line '$line' names no port or stands outside a section"
  }
  foreach port $matched {
    if {[dict exists $assigned $port]} {
      error "port $port is named twice in the pin order"
    }
    dict set assigned $port $edge
    dict lappend edges $edge $port
  }
}
close $order
foreach port $ports {
  if {![dict exists $assigned $port]} {
    error "port $port is missing from the pin order"
  }
}

# SPANS
# Raw input pins stand west above the macro band, behind the input logic. Ring, clock and reset pins
# are centred on the north edge, with the clocks in the middle. Scan pins go south, east of the macros on
# the south edge.
set band_top 0.0
set south_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getCoreArea] yMin] + $dbu} {
      lappend south_macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
    if {double([$box xMin]) / $dbu < 1.0} {
      set band_top [expr {max($band_top, double([$box yMax]) / $dbu)}]
    }
  }
}
set margin 2.0
set halo_x $::env(MACRO_ROWS_HALO_X)
# The scan pins take the widest stretch of the south edge that no macro stands on: east of the macro band in
# the slot layout, between the banks and the row stores in the compact derivative.
set south_span {}
set low $margin
set low_is_edge 1
foreach macro [lsort -real -index 0 $south_macros] {
  lassign $macro west east
  set high [expr {$west - $halo_x - $margin}]
  if {$low_is_edge} { set high [expr {$west - $margin}] }
  if {![llength $south_span] || $high - $low > [lindex $south_span 1] - [lindex $south_span 0]} {
    set south_span [list $low $high]
  }
  set low [expr {max($low, $east + $halo_x + $margin)}]
  set low_is_edge 0
}
if {$width - $margin - $low > [lindex $south_span 1] - [lindex $south_span 0]} {
  set south_span [list $low [expr {$width - $margin}]]
}
set north_span [expr {min($width - 2 * $margin, 1.0 * [llength [dict get $edges N]])}]
set spans [dict create \
  W [list [expr {$band_top + $::env(MACRO_ROWS_HALO_Y) + $margin}] [expr {$height - $margin}]] \
  E [list $margin [expr {$height - $margin}]] \
  N [list [expr {($width - $north_span) / 2}] [expr {($width + $north_span) / 2}]] \
  S $south_span]

# PLACEMENT
# Pins on the west and east edges are on M4, those on the north and south edges on M5.
dict for {edge names} $edges {
  lassign [dict get $spans $edge] low high
  set step [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach port $names {
    switch $edge {
      W { place_pin -pin_name $port -layer M4 -location [list 0 $position] -force_to_die_boundary }
      E { place_pin -pin_name $port -layer M4 -location [list $width $position] -force_to_die_boundary }
      S { place_pin -pin_name $port -layer M5 -location [list $position 0] -force_to_die_boundary }
      N { place_pin -pin_name $port -layer M5 -location [list $position $height] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}
