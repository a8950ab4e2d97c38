source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set out $::env(LDC_ECO_DIR)
file mkdir $out

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
proc report_timing_summary {label} {
  puts "ECO $label, worst of both corners"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# TIMING ON THE ROUTED LAYOUT
extract $out/eco_start.spef
report_timing_summary before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical_before.rpt

# SLVT ON THE STUDY'S CLASSES
# The swaps move no wire, so they come before the nets are recorded.
set ::env(LDC_SLVT_TABLE) $out/slvt_rule.tsv
source $::env(LDC_ROOT)/flow/slvt_rule.tcl
report_timing_summary "after the SLVT rule"

# REPAIR
# Fillers leave first so that repair has room. Each net is recorded with its pins and their places, so
# that only the nets that repair touches lose their wires.
remove_fillers
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
global_route -start_incremental

# PORT BUFFERS
# Repair may have taken out a port's buffer; every port but the clocks gets one back.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set plain 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { incr plain }
  }
  if {$plain} {
    insert_buffer -net [$net getName] -buffer_cell $::env(LDC_PORT_BUFFER) -buffer_name port_buffer \
      -net_name port_buffered
    puts "Port [$bterm getName] had no buffer of its own"
  }
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(LDC_ECO_HOLD_MARGIN)
source $::env(LDC_ROOT)/flow/hold_trim.tcl
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
report_timing_summary "after the hold trim"
detailed_placement
set after [net_signatures]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO touched $touched nets"
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# FINAL VIEWS
# The database keeps the M7 reservation; the DEF, like the flow's own, leaves the obstructions out.
# Both are written before the extraction, which would drop the router's patches.
write_db $out/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v
file copy -force $::env(RESULTS_DIR)/6_final.sdc $out/6_final.sdc
extract $out/6_final.spef
report_timing_summary after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical_after.rpt
