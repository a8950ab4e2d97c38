set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

# MACROS BY ROLE
# Each role is found by master and hierarchy; a missing role or a macro without one is an error.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set banks {}
foreach bank {0 1 2 3} {
  lappend banks [find_macro fakeram_256x128 "*u_line_buffer.u_bank$bank.*"]
}
set mesh [find_macro fakeram_256x128 "*u_mesh.u_mesh_ram.*"]
set row_store_lo [find_macro fakeregfile_128x64 "*u_demosaic.u_row_store_lo.*"]
set row_store_hi [find_macro fakeregfile_128x64 "*u_demosaic.u_row_store_hi.*"]
set placed [concat $banks [list $mesh $row_store_lo $row_store_hi]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# HOLD BUFFER CHANNELS
# Every data and control pin of an SRAM needs about five hold buffers, and they stand in the channel
# that the pins face. The buffers may fill a quarter of the channel's rows, which leaves the rest to
# the pins' wiring; the keep-outs of both macros come on top. Clock pins and tied pins need none.
set hold_buffer [$db findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu / $dbu}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc hold_inputs {inst clock_ports} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set from_clock 0
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} { set from_clock 1 }
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^(TIEHI|TIELO|ICG)} [[[$other getInst] getMaster] getName]]} {
        set from_clock 1
      }
    }
    if {!$from_clock} { incr count }
  }
  return $count
}
proc channel_width {insts} {
  upvar buffer_area buffer_area halo halo dbu dbu clock_ports clock_ports
  set buffers 0
  foreach inst $insts {
    set buffers [expr {$buffers + 5 * [hold_inputs $inst $clock_ports]}]
  }
  set height [expr {double([[[lindex $insts 0] getMaster] getHeight]) / $dbu}]
  return [expr {2 * $halo + $buffers * $buffer_area / ($height * 0.25)}]
}

# MACRO BAND
# One band along the south edge of the core, flush with it. The banks sit in the west half in two facing pairs
# (west member R180, east member MX), so that their pins share a channel and their read data pins are
# at the top, towards the patch file. The mesh SRAM follows with its pins to the west, and the row
# stores stand as a facing pair at the start of the east third, near the demosaic.
set channels {}
set north_channels {}
# The placer snaps a macro so that its pins are on tracks, which can take it below the core's edge.
# It then goes up by the snap's step until it is inside.
proc place_at {inst x orientation} {
  upvar dbu dbu core_bottom core_bottom
  set y $core_bottom
  for {set attempt 0} {$attempt < 10} {incr attempt} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set below [expr {$core_bottom - double([[$inst getBBox] yMin]) / $dbu}]
    if {$below <= 0} break
    set y [expr {$y + $below}]
  }
  if {$below > 0} {
    error "macro [$inst getName] stays [format %.3f $below] um below the core"
  }
  $inst setPlacementStatus FIRM
  return [expr {double([[$inst getBBox] xMax]) / $dbu}]
}
proc mark_channel {left right top} {
  upvar channels channels
  lappend channels [list $left $right $top]
  puts [format "Hold buffer channel from x %.2f to %.2f um, %.2f um wide" $left $right [expr {$right - $left}]]
}
# MESH SRAM AT THE NORTH EDGE
# In the compact die a band of all five large SRAMs leaves 42 um of rows above it, and the patch file spreads
# along that strip. With the mesh SRAM at the north edge instead, the patch file has the full height east of
# the banks. The mesh SRAM stands just east of the north pins, where the ring node and configuration logic
# that write it sit, with its pins to the west and its read data in their lower half (R0), towards the mesh
# logic and the resamplers. Its channel runs from its foot to the north edge.
proc place_mesh_north {width} {
  upvar dbu dbu core_top core_top mesh mesh block block die_width die_width halo halo
  # The north pins are placed later, 1 um apart and centred (flow/pin_place.tcl); the pin order gives their count.
  set ports [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]
  set order [open $::env(LDC_PIN_ORDER)]
  set edge ""
  set north_pins 0
  while {[gets $order line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [regexp {^#([NSEW])$} $line -> edge]} continue
    if {$edge eq "N"} {
      incr north_pins [llength [lsearch -all -regexp $ports "^(${line})\$"]]
    }
  }
  close $order
  if {$north_pins == 0} {
    error "the pin order names no north pin"
  }
  set channel_left [expr {($die_width + $north_pins * 1.0) / 2 + $halo}]
  set x [expr {$channel_left + $width}]
  set y [expr {$core_top - double([[$mesh getMaster] getHeight]) / $dbu}]
  for {set attempt 0} {$attempt < 10} {incr attempt} {
    $mesh setPlacementStatus PLACED
    place_macro -macro_name [$mesh getName] -location [list $x $y] -orientation R0
    set above [expr {double([[$mesh getBBox] yMax]) / $dbu - $core_top}]
    if {$above <= 0} break
    set y [expr {$y - $above}]
  }
  if {$above > 0} {
    error "macro [$mesh getName] stays [format %.3f $above] um above the core"
  }
  $mesh setPlacementStatus FIRM
  set foot [expr {double([[$mesh getBBox] yMin]) / $dbu}]
  upvar north_channels north_channels
  lappend north_channels [list $channel_left [expr {$channel_left + $width}] $foot]
  puts [format "Hold buffer channel from x %.2f to %.2f um, %.2f um wide, north of y %.2f um" $channel_left \
    [expr {$channel_left + $width}] $width $foot]
  return [expr {double([[$mesh getBBox] xMax]) / $dbu}]
}

# PLAN
# LDC_MACRO_PLAN names the arrangement: band (the slot layout, one band along the south edge) or north_mesh (the
# compact derivative, with the mesh SRAM at the north edge). Both start with the banks.
set plan [expr {[info exists ::env(LDC_MACRO_PLAN)] ? $::env(LDC_MACRO_PLAN) : "band"}]
if {$plan ni {band north_mesh}} {
  error "unknown macro plan $plan"
}
set x $core_left
foreach {west east} $banks {
  set x [place_at $west $x R180]
  set bank_top [expr {double([[$west getBBox] yMax]) / $dbu}]
  set width [channel_width [list $west $east]]
  mark_channel $x [expr {$x + $width}] $bank_top
  set x [place_at $east [expr {$x + $width}] MX]
  set x [expr {$x + 2 * $halo}]
}
if {$plan eq "band"} {
  set width [channel_width [list $mesh]]
  mark_channel [expr {$x - 2 * $halo}] [expr {$x + $width - 2 * $halo}] $bank_top
  set x [place_at $mesh [expr {$x + $width - 2 * $halo}] MX]
} else {
  set x [place_mesh_north [channel_width [list $mesh]]]
}
set last_bank [lindex $banks 3]
set banks_end [expr {double([[$last_bank getBBox] xMax]) / $dbu}]
if {$banks_end > ($core_left + $core_right) / 2} {
  error "the line buffer banks do not fit in the west half"
}

# The row stores stand at the start of the east third in the band plan. In the north_mesh plan they keep
# the slot layout's places (LDC_ROW_STORE_X), which routed clean: the tracks and straps count from the die's
# corner, so the row stores' pins meet them as there. Placed 16.8 um further east, right after the mesh
# SRAM, row_store_lo left 165 to 355 spacing faults at its pins in detailed routing.
if {$plan eq "band"} {
  set x [expr {max($x + 2 * $halo, $die_width * 2 / 3)}]
} else {
  set x $::env(LDC_ROW_STORE_X)
}
set x [place_at $row_store_lo $x R180]
set row_store_top [expr {double([[$row_store_lo getBBox] yMax]) / $dbu}]
set width [channel_width [list $row_store_lo $row_store_hi]]
mark_channel $x [expr {$x + $width}] $row_store_top
set x [place_at $row_store_hi [expr {$x + $width}] MX]
if {$x + $halo > $core_right} {
  error "the macro band is wider than the core"
}

# CHANNEL BLOCKAGES
# Global placement would fill the channels and their mouths with logic before the hold buffers
# arrive, so their density is capped.
foreach channel $channels {
  lassign $channel left right top
  create_blockage -region [list [expr {$left + $halo}] $core_bottom [expr {$right - $halo}] $top] -max_density 30
  create_blockage -region [list [expr {$left - $halo}] $top [expr {$right + $halo}] [expr {$top + 10}]] -max_density 50
}
foreach channel $north_channels {
  lassign $channel left right foot
  create_blockage -region [list [expr {$left + $halo}] $foot [expr {$right - $halo}] $core_top] -max_density 30
  create_blockage -region [list [expr {$left - $halo}] [expr {$foot - 10}] [expr {$right + $halo}] $foot] -max_density 50
}

# READ CROSSBAR
# Where LDC_CROSSBAR_MAX_DENSITY is set, the rows above the banks, which hold the patch file and its read
# crossbar, the block's congestion centre, keep that density (percent) in global placement, below the placer's
# target for the rest of the core.
if {[info exists ::env(LDC_CROSSBAR_MAX_DENSITY)] && $::env(LDC_CROSSBAR_MAX_DENSITY) ne ""} {
  set banks_top [expr {double([[[lindex $banks 0] getBBox] yMax]) / $dbu}]
  create_blockage -region [list $core_left [expr {$banks_top + $halo}] [expr {$banks_end + $halo}] $core_top] \
    -max_density $::env(LDC_CROSSBAR_MAX_DENSITY)
  puts [format "Read crossbar rows from x %.2f to %.2f um and y %.2f to %.2f um held to %s%% in global placement" \
    $core_left [expr {$banks_end + $halo}] [expr {$banks_top + $halo}] $core_top $::env(LDC_CROSSBAR_MAX_DENSITY)]
}

