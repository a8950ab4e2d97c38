proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The net behind buffers and inverters, with the number of inverters passed.
proc net_source {net} {
  set inversions 0
  set driver [net_driver $net]
  while {$driver ne "" && [regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
    if {[string match *INV $kind]} { incr inversions }
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  list $net $inversions
}

# The clock port that a clock pin traces back to, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Chain CHAIN from its scan output back to its scan input: the flops in shift order, the inversions on
# the way (each scan flop inverts, as do inverters between them) and what breaks the chain.
proc trace_scan_chain {block chain} {
  set in_port "scan_in\[$chain\]"
  lassign [net_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] net inversions
  set flops {}
  set problems {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $in_port] < 0} {
        lappend problems "broken after [llength $flops] flops"
      }
      break
    }
    if {![string match SDF* [[$driver getMaster] getName]] || [lsearch -exact $flops $driver] >= 0} {
      lappend problems "[$driver getName] is no scan flop of this chain"
      break
    }
    set flops [linsert $flops 0 $driver]
    incr inversions
    lassign [net_source [[$driver findITerm SI] getNet]] net passed
    incr inversions $passed
  }
  list $flops $inversions $problems
}
