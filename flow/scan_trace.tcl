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

# A synchronizer's first stage shifts straight into its own second stage where both share a chain, and no
# chain ends on a first stage, so that a first stage feeds nothing but flops.
proc synchronizer_order {flops} {
  set names [lmap inst $flops { $inst getName }]
  foreach inst $flops {
    if {![regexp {^(.*)\.stage1((\[[0-9]+\])?\$.*)$} [$inst getName] -> prefix suffix]} continue
    set second [lsearch -exact $names "$prefix.stage2$suffix"]
    if {$second < 0} continue
    set at [lsearch -exact $flops $inst]
    set flops [lreplace $flops $at $at]
    set names [lreplace $names $at $at]
    if {$at < $second} { incr second -1 }
    set flops [linsert $flops $second $inst]
    set names [linsert $names $second [$inst getName]]
  }
  if {[llength $flops] > 1 && [string match *.stage1* [[lindex $flops end] getName]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  return $flops
}
