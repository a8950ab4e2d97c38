# SCAN ORDER BY CLOCK LEAF
# A scan link between flops on one leaf net of the tree has about 17 ps of hold slack at the fast corner,
# and no skew. A link between two leaves also sees their skew and the clock variation below their common
# point, and in the chains stitched by location most such links needed a hold cell. Each chain therefore
# keeps its flops but visits them leaf by leaf, the leaves in the order in which the chain first met them.
set block [ord::get_db_block]

for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_scan_chain $block $chain] flops inversions problems
  if {[llength $problems]} {
    error "scan chain $chain before its leaf order: $problems"
  }

  set leaves {}
  set members [dict create]
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
    }
    dict lappend members $leaf $inst
  }
  set ordered {}
  foreach leaf $leaves {
    lappend ordered {*}[dict get $members $leaf]
  }
  set ordered [synchronizer_order $ordered]

  # Relink the chain, from the net on its first scan input to the buffer of its scan output
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  set out_buffer [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan chain $chain has no buffer at its scan output"
  }
  foreach inst $ordered {
    [$inst findITerm SI] disconnect
  }
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [$out_buffer findITerm A]
  $output disconnect
  $output connect $previous

  lassign [trace_scan_chain $block $chain] relinked inversions problems
  if {[llength $problems] || $relinked ne $ordered} {
    error "scan chain $chain after its leaf order: $problems"
  }
  puts "Scan chain $chain: [llength $ordered] flops on [llength $leaves] clock leaves"
}

source $::env(LDC_ROOT)/flow/scan_record.tcl
