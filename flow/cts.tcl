# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside the nearest leaf buffer of the register tree
# that comes from its own clock net, driven from that leaf buffer's input. The SRAM is then clocked
# with the registers around it, while the long wire to its pin stays off the registers' leaf net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaves {}
foreach net [$block getNets] {
  set register_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr register_loads
    }
  }
  if {!$register_loads} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [net_source $net] root inversions
  if {$inversions % 2} continue
  dict lappend leaves [$root getId] [list $driver {*}[location [$driver findITerm Y]]]
}
set count 0
foreach entry $::ldc_sram_clocks {
  lassign $entry pin original
  set inst [$pin getInst]
  lassign [location $pin] x y
  if {![dict exists $leaves [$original getId]]} {
    error "no register leaf of [$original getName] for [$inst getName]"
  }
  set best ""
  set nearest 0
  foreach leaf [dict get $leaves [$original getId]] {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $driver
      set nearest $distance
    }
  }
  incr count
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$count"]
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set_dont_touch [get_cells [$buffer getName]]
  puts [format "SRAM pin %s/%s clocked beside leaf %s, %.1f um away" [$inst getName] [[$pin getMTerm] getName] \
    [$best getName] [expr {double($nearest) / $dbu}]]
}
global_connect
detailed_placement

source $::env(LDC_ROOT)/flow/scan_leaf_order.tcl

# SPARE FLOPS
# The tree builder must be free to connect the spare flops, so they are kept from repair only now.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_g*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "Spare flops kept from repair: $spare_flops"

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which exists only now. The
# constraints are read again with the tree built, before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(LDC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
