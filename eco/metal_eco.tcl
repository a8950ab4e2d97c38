source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(LDC_METAL_ECO_DIR)
file mkdir $out
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

proc report_timing_summary {label} {
  puts "METAL ECO $label, worst of both corners"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# START
# The start database is counted so that the end can show that no cell was added, moved or removed.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}
set start_places [cell_places]
puts "METAL ECO start: [dict size $start_places] instances, [llength [$block getNets]] nets"

# EDITS
# Spares and their tie nets are dont-touch, so each edited one is freed first. A pin is taken off its
# old net before it joins the new one, and every net that gains or loses a pin is recorded.
global_route -start_incremental
set touched {}
set edits [open $::env(LDC_ECO_EDITS)]
set created 0
set connected 0
while {[gets $edits line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      $net setSigType SIGNAL
      incr created
    }
    connect {
      lassign [lrange $fields 1 3] name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "instance $name not found"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "net $net_name not found"
      }
      set iterm [$inst findITerm $pin]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $net setDoNotTouch 0
      $iterm connect $net
      dict set touched $net_name 1
      incr connected
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $edits
puts "METAL ECO edits: $created nets created, $connected pins connected"

# ROUTING
# Only the nets whose pins changed lose their wires; the router may still move neighbours, which the
# frozen comparison counts.
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "METAL ECO nets without wires before routing: $rerouted"
set listing [open $out/touched_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] "\n"]
close $listing
global_route -end_incremental
detailed_route -output_drc $out/metal_eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1

# PROTECTION
# Spares that remain unused keep their protection.
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# CELLS
set end_places [cell_places]
set changed 0
dict for {name place} $start_places {
  if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
    puts "METAL ECO cell changed: $name"
    incr changed
  }
}
set added [expr {[dict size $end_places] - [dict size $start_places] + $changed}]
puts "METAL ECO cells changed or removed: $changed, instances now [dict size $end_places]"
if {$changed || [dict size $end_places] != [dict size $start_places]} {
  error "the metal ECO changed the cells"
}

# SCAN RECORD
# Chains traced again in the patched netlist, for the shift simulation and the hand-off notes.
source $::env(LDC_ROOT)/flow/scan_trace.tcl
set summary [open $out/scan_chains.tsv w]
set listing [open $out/scan_chains.txt w]
puts $summary "chain\tclock\tflops\tinversions\tscan_in\tscan_out"
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [trace_scan_chain $block $chain] flops inversions problems
  if {[llength $problems]} {
    error "scan chain $chain: $problems"
  }
  set clock [clock_source [[lindex $flops 0] findITerm CLK]]
  puts $summary "$chain\t$clock\t[llength $flops]\t$inversions\tscan_in\[$chain\]\tscan_out\[$chain\]"
  set position 0
  foreach inst $flops {
    puts $listing "$chain\t$position\t[$inst getName]"
    incr position
  }
}
close $summary
close $listing

# FINAL VIEWS
# As in the flow's own ECO: the database keeps the M7 reservation, the DEF leaves the obstructions out,
# and both are written before extraction.
write_db $out/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v
file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_final.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
read_spef $out/6_final.spef
report_timing_summary after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/metal_eco_electrical.rpt
