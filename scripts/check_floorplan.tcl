set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
proc report {ok text} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# FLOW SETTINGS
# LDC_FLOW_SETTINGS lists the layout's settings files, each over the one before: flow/config.mk for the slot
# layout, and flow/config.mk with flow/compact.mk for the compact derivative.
set settings {}
set settings_files [expr {[info exists ::env(LDC_FLOW_SETTINGS)] ? $::env(LDC_FLOW_SETTINGS) : "flow/config.mk"}]
foreach file $settings_files {
  set config [open $root/$file]
  while {[gets $config line] >= 0} {
    if {[regexp {^(?:override )?export (\w+) *\+?= *(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $config
}
set plan [expr {[dict exists $settings LDC_MACRO_PLAN] ? [dict get $settings LDC_MACRO_PLAN] : "band"}]
puts "settings [join $settings_files { and }], macro plan $plan"
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(LDC_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
proc um {value} {
  upvar #0 dbu dbu
  expr {double($value) / $dbu}
}

# OUTLINE
set aspect [expr {$width / $height}]
report [expr {abs($aspect / 1.5 - 1) <= 0.01}] [format "outline %.2f x %.2f um, aspect %.4f against 1.5" $width $height $aspect]

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts them; fill and decap stay out.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set target [dict get $settings LDC_UTILIZATION]
report [expr {$utilization >= $target - 0.02 && $utilization <= $target + 0.10}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2) against %.0f%% at the floorplan" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $target}]]

# MACROS
# Roles, order from west to east, orientation, the edge that each stands on, the west half and the east third.
# In the band plan (the slot layout) every macro stands on the south edge; in the north_mesh plan (the compact
# derivative) the mesh SRAM stands on the north edge, east of the north pins, with its pins to the west.
set mesh_orientation [dict get {band MX north_mesh R0} $plan]
set mesh_edge [dict get {band S north_mesh N} $plan]
set roles [list \
  bank0 fakeram_256x128 *u_line_buffer.u_bank0.* R180 S \
  bank1 fakeram_256x128 *u_line_buffer.u_bank1.* MX S \
  bank2 fakeram_256x128 *u_line_buffer.u_bank2.* R180 S \
  bank3 fakeram_256x128 *u_line_buffer.u_bank3.* MX S \
  mesh fakeram_256x128 *u_mesh.u_mesh_ram.* $mesh_orientation $mesh_edge \
  row_store_lo fakeregfile_128x64 *u_demosaic.u_row_store_lo.* R180 S \
  row_store_hi fakeregfile_128x64 *u_demosaic.u_row_store_hi.* MX S]
set placed {}
set west_to_east {}
foreach {role master pattern orientation edge} $roles {
  set found [lmap inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { set inst } else continue
  }]
  if {[llength $found] != 1} {
    report 0 "macro $role: [llength $found] instances of $master match $pattern"
    continue
  }
  set inst [lindex $found 0]
  lappend placed $inst
  set box [$inst getBBox]
  lappend west_to_east [list $role [$box xMin]]
  report [expr {[$inst getOrient] eq $orientation}] "macro $role [$inst getName] is [$inst getOrient], expected $orientation"
  report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $role is fixed ([$inst getPlacementStatus])"
  if {$edge eq "S"} {
    report [expr {[$box yMin] >= [$core yMin] && [um [$box yMin]] - [um [$core yMin]] <= 0.1}] \
      [format "macro %s is flush with the core's south edge (y %.3f um)" $role [um [$box yMin]]]
  } else {
    report [expr {[$box yMax] <= [$core yMax] && [um [$core yMax]] - [um [$box yMax]] <= 0.1}] \
      [format "macro %s is flush with the core's north edge (y %.3f um)" $role [um [$box yMax]]]
  }
  report [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "macro $role lies inside the core"
  if {[string match bank* $role]} {
    report [expr {[um [$box xMax]] <= $width / 2}] [format "macro %s ends at x %.2f um, in the west half" $role [um [$box xMax]]]
  }
  if {[string match row_store* $role]} {
    report [expr {[um [$box xMin]] >= 2 * $width / 3 - 0.1}] \
      [format "macro %s starts at x %.2f um, in the east third" $role [um [$box xMin]]]
  }
}
report [expr {[llength $macros] == [llength $placed]}] "[llength $macros] macros, each with a role"
set sorted [lmap pair [lsort -integer -index 1 $west_to_east] { lindex $pair 0 }]
report [expr {$sorted eq [lmap pair $west_to_east { lindex $pair 0 }]}] "macro band from west to east: $sorted"
foreach first $placed {
  foreach second $placed {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      report 0 "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# KEEP-OUTS
# No row and no cell may come within the halo of a macro.
set intruders 0
set rows_in_halo 0
foreach inst $placed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x * $dbu}]
  set x1 [expr {[$box xMax] + $halo_x * $dbu}]
  set y0 [expr {[$box yMin] - $halo_y * $dbu}]
  set y1 [expr {[$box yMax] + $halo_y * $dbu}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} { incr rows_in_halo }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set c [$other getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} { incr intruders }
  }
}
report [expr {$rows_in_halo == 0}] "no row within $halo_x x $halo_y um of a macro ($rows_in_halo found)"
report [expr {$intruders == 0}] "no cell within the macro keep-outs ($intruders found)"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} { incr unconnected }
    }
  }
}
report [expr {$unconnected == 0}] "every supply pin is on its supply net ($unconnected are not)"

# PINS
# Each port on the edge that the pin order gives, in its order along the edge.
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set expected {}
set sequence {}
set order [open $root/flow/pin_order.cfg]
set edge ""
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^#([NSEW])$} $line -> edge]} continue
  foreach port [lsort -dictionary [lsearch -all -inline -regexp $ports "^(${line})\$"]] {
    dict set expected $port $edge
    dict lappend sequence $edge $port
  }
}
close $order
set band_top 0
set north_macros {}
set south_macros {}
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] + $dbu} { lappend south_macros $inst }
  if {[$box yMax] > [$core yMax] - $dbu} { lappend north_macros $inst }
  if {[$box xMin] <= [$core xMin] + $dbu} { set band_top [expr {max($band_top, [$box yMax])}] }
}
# Pins on the west and east edges are on M4, those on the north and south edges on M5, on both layouts.
set pin_layers {W M4 E M4 N M5 S M5}
set wrong {}
set centres {}
foreach port $ports {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set centres $port [list $x $y]
  if {[$box xMin] <= [$die xMin]} { set side W } elseif {[$box xMax] >= [$die xMax]} { set side E } \
    elseif {[$box yMin] <= [$die yMin]} { set side S } elseif {[$box yMax] >= [$die yMax]} { set side N } else { set side none }
  if {![dict exists $expected $port] || [dict get $expected $port] ne $side} {
    lappend wrong "$port:$side"
  }
  foreach bpin [[$block findBTerm $port] getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$side ne "none" && $layer ne [dict get $pin_layers $side]} { lappend wrong "$port:$layer" }
    }
  }
  if {$side eq "N"} {
    foreach inst $north_macros {
      set macro_box [$inst getBBox]
      if {$x >= [$macro_box xMin] - $halo_x * $dbu && $x <= [$macro_box xMax] + $halo_x * $dbu} {
        lappend wrong "$port:over-[$inst getName]"
      }
    }
  }
  if {$side eq "W" && $y < $band_top} { lappend wrong "$port:beside-macros" }
  if {$side eq "S"} {
    foreach inst $south_macros {
      set macro_box [$inst getBBox]
      if {$x >= [$macro_box xMin] - $halo_x * $dbu && $x <= [$macro_box xMax] + $halo_x * $dbu} {
        lappend wrong "$port:under-[$inst getName]"
      }
    }
  }
}
report [expr {![llength $wrong]}] "[llength $ports] pins on the sides and layers of the pin order[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"
dict for {edge names} $sequence {
  set axis [expr {$edge in {N S} ? 0 : 1}]
  set positions [lmap port $names { lindex [dict get $centres $port] $axis }]
  report [expr {$positions eq [lsort -integer $positions]}] "pins of edge $edge in the order of the pin order"
}

# SCAN CHAINS
# Traced in the netlist from each scan output back to its scan input, and held to the record that
# the scan shift simulation reads.
source $root/flow/scan_trace.tcl

# Whether a net reaches a load other than scan wiring (a scan flop's SI or a scan output port),
# through buffers and inverters.
proc functional_load {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT" && ![string match scan_out* [$bterm getName]]} { return 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} continue
      if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [$inst findITerm Y] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
        continue
      }
      return 1
    }
  }
  return 0
}

# A spare flop is used once its D has left the group's tie net or its QN reaches functional logic. SI,
# SE, CLK and a QN that feeds only the chain tell nothing, since an ECO must wire them for any use.
proc spare_flop_used {inst} {
  set tie [regsub {_flop$} [$inst getName] _lo]
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [$data getName] ne $tie} { return 1 }
  functional_load [[$inst findITerm QN] getNet]
}

# Unused spare flops stay out of the chains (block specification, section Spare cells). A used one is a
# scan flop like any other and must be in a chain.
set scan_flops {}
set plain_flops 0
set unused_spares 0
set used_spares {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match spare_g*_flop [$inst getName]]} {
    if {[spare_flop_used $inst]} {
      dict set used_spares $inst 1
      dict set scan_flops $inst -1
    } else {
      incr unused_spares
    }
  } elseif {[string match SDF* $name]} {
    dict set scan_flops $inst -1
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr plain_flops
  }
}
report [expr {$plain_flops == 0}] "every register is a scan flop ($plain_flops are not)"
set scan_enable [[$block findBTerm scan_en] getNet]
set traced {}
set chained_spares 0
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_scan_chain $block $chain] flops inversions problems
  set clock [expr {$chain == 0 ? "ring_clk" : "clk"}]
  set spares_here 0
  foreach inst $flops {
    if {[dict exists $scan_flops $inst] && [dict get $scan_flops $inst] >= 0} {
      lappend problems "[$inst getName] is in two chains"
    }
    dict set scan_flops $inst $chain
    if {[dict exists $used_spares $inst]} {
      incr spares_here
    } elseif {[string match spare_g*_flop [$inst getName]]} {
      lappend problems "unused spare [$inst getName] is in a chain"
    }
    if {[clock_source [$inst findITerm CLK]] ne $clock} {
      lappend problems "[$inst getName] is not clocked by $clock"
    }
    lassign [net_source [[$inst findITerm SE] getNet]] root enable_inversions
    if {$root ne $scan_enable || $enable_inversions % 2} {
      lappend problems "[$inst getName] has SE off scan_en"
    }
  }
  if {[llength $flops] && [regexp {\.stage1(\[[0-9]+\])?\$} [[lindex $flops end] getName]]} {
    lappend problems "ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  lappend traced [list $chain $clock [llength $flops] [expr {$inversions % 2}]]
  incr chained_spares $spares_here
  set with_spares [expr {$spares_here ? " ($spares_here used spare)" : ""}]
  report [expr {[llength $flops] && ![llength $problems]}] \
    "scan chain $chain: [llength $flops] flops$with_spares on $clock, $inversions inversions[expr {[llength $problems] ? ", [lrange $problems 0 4]" : ""}]"
}
set orphans [llength [lsearch -all -exact [dict values $scan_flops] -1]]
report [expr {$orphans == 0}] "every scan flop is in a chain ($orphans are not; [dict size $used_spares] used spare flops,\
 $chained_spares of them on chains; $unused_spares unused spare flops stay out)"
set recorded {}
if {[file exists $::env(LDC_RESULTS)/scan_chains.tsv]} {
  set table [open $::env(LDC_RESULTS)/scan_chains.tsv]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] chain clock flops inversions
    lappend recorded [list $chain $clock $flops [expr {$inversions % 2}]]
  }
  close $table
}
report [expr {$recorded eq $traced}] "the record agrees with the traced chains in length and inversion parity"

# SCAN ENABLE TREE
set port_loads [llength [lmap iterm [$scan_enable getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
set widest 0
set levels 0
set frontier [list $scan_enable]
while {[llength $frontier]} {
  incr levels
  set next {}
  foreach net $frontier {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm Y] getNet] }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set frontier $next
}
report [expr {$levels >= 3 && $widest <= 100}] "scan_en buffer tree: $levels levels, widest fanout $widest"

# ROUTING LAYERS
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
report [expr {$max_layer eq "M7" && [$tech findLayer $min_layer] ne "NULL" && [[$tech findLayer $min_layer] getRoutingLevel] <= 2}] \
  "signal routing layers $min_layer to $max_layer"
set high_signal 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { incr high_signal }
  }
}
report [expr {$high_signal == 0}] "no signal wire above M7 ($high_signal found)"
foreach supply {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict incr layers [[$box getTechLayer] getName] }
    }
  }
  set pin_layers {}
  foreach bterm [[$block findNet $supply] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict incr pin_layers [[$box getTechLayer] getName] }
    }
  }
  report [expr {[dict exists $layers M8] && [dict exists $layers M9] && [dict exists $pin_layers M9]}] \
    "$supply grid on [lsort [dict keys $layers]], pins on [lsort [dict keys $pin_layers]]"
}

# M7 RESERVATION
# Every third M7 track from the die's left edge carries an obstruction, and no supply strap or pin
# touches one.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
for {set k 0} {$k < [llength $tracks]} {incr k 3} { lappend reserved [lindex $tracks $k] }
set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[lsearch -exact -integer -sorted $reserved $centre] >= 0 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    incr covered
  }
}
# The final DEF leaves the obstructions out, like the flow's own; there the M7 reservation script
# judges the wires instead.
if {$routed_nets} {
  puts "NOTE routed layout without obstructions: $covered of [llength $reserved] reserved M7 tracks blocked, not judged here"
} else {
  report [expr {$covered == [llength $reserved]}] "$covered of [llength $reserved] reserved M7 tracks blocked over the die height"
}
set half [expr {[$m7 getWidth] / 2}]
set on_reserved 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      foreach x $reserved {
        if {[$box xMin] < $x + $half + [$m7 getSpacing] && [$box xMax] > $x - $half - [$m7 getSpacing]} { incr on_reserved }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} { incr on_reserved }
    }
  }
}
report [expr {$on_reserved == 0}] "no strap or pin on or beside a reserved M7 track ($on_reserved found)"

puts "[expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]"
exit [expr {$failures ? 1 : 0}]
