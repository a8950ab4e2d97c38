set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

# CLOCK DOMAINS
# A flop's domain is the clock port that its CLK pin traces back to.
source $::env(LDC_ROOT)/flow/scan_trace.tcl
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  switch [clock_source [$inst findITerm CLK]] {
    ring_clk { lappend ring_flops [list $inst {*}[centre $inst]] }
    clk { lappend core_flops [list $inst {*}[centre $inst]] }
    default { error "scan flop [$inst getName] is clocked by neither clk nor ring_clk" }
  }
}

# CHAIN ORDER
# Chain 0 holds the ring domain. The core flops are cut into 15 stripes of equal count from west to
# east. Each chain climbs the west half of its stripe and comes down the east half, so that both of
# its ends are near the scan pins on the south edge.
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap flop [concat $up $down] { lindex $flop 0 }]
}
set chains [list [serpentine $ring_flops]]
set by_x [lsort -integer -index 1 $core_flops]
set core_chains [expr {$chain_count - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $core_chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
  lappend chains [serpentine [lrange $by_x $first $last]]
}

# SYNCHRONIZERS
set ordered [lmap flops $chains { synchronizer_order $flops }]

# STITCHING
# Port buffers that global placement put on the scan pins are reused, and missing ones are added
# beside their pins, so that every scan port has its own buffer.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}
proc port_buffer {bterm name} {
  upvar buffer_master buffer_master
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc single_load {net} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 1} { return [lindex $loads 0] }
  return ""
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $ordered $chain]
  if {![llength $flops]} {
    error "scan chain $chain has no flops"
  }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  set load [single_load $in_net]
  if {$load ne "" && [string match BUF* [[[$load getInst] getMaster] getName]]} {
    set in_net [net_of [[$load getInst] findITerm Y]]
  } else {
    set buffer [port_buffer $in_port "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set in_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $in_net
  }

  set previous $in_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [llength [$out_net getITerms]] == 1} {
    set input [$driver findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set old $out_net
    $out_port disconnect
    set buffer [port_buffer $out_port "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $out_port connect $out_net
    [$buffer findITerm Y] connect $out_net
    [$buffer findITerm A] connect $previous
  }

  # A tie cell left without loads goes.
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads [lmap iterm [$old getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {![llength $loads]} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
}
global_connect
puts "Stitched $chain_count scan chains: [llength $ring_flops] ring flops, [llength $core_flops] core flops"
