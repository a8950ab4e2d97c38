# ECO HOLD ROUND
# Not part of the build: the layouts of this tree leave hold above the ECO's margin on the ECO's own extraction, so
# the round would find nothing to do. It ran after the ECO stage at commit c392935 (release 2.0), where make eco
# still runs it, and is kept for a layout that needs it again.
# The ECO stage trims hold cells on the extraction of the routed layout, judging each removal on the wires as
# they stand, and routes the touched nets again afterwards. A net that loses its hold cells can come out of that
# route faster than the trim reckoned: on a trial of the compact derivative, four SRAM write-data pins that the
# trim had judged at +9.4 ps read -17.6 ps at FF after the route. This round reads the ECO's final layout and
# extraction. Where hold at either corner is at least the ECO's margin, it writes its report and leaves every
# file as it is. Otherwise it repairs hold once more on that extraction, routes the touched nets again and writes
# the final views anew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set out $::env(LDC_ECO_DIR)
set margin $::env(LDC_ECO_HOLD_MARGIN)
read_spef $out/6_final.spef

set report [open $out/eco_hold.rpt w]
set worst [expr {[worst_slack -min] * 1.0}]
puts $report [format "hold_slack_before_ps %.1f" $worst]
puts $report "hold_margin_ps $margin"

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

# The ORFS hook runs this file at the top level, where return is not allowed, so the round is a procedure.
proc hold_round {out margin report} {
  set block [ord::get_db_block]
  remove_fillers
  set before [net_signatures]
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin
  detailed_placement
  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "ECO hold round touched $touched nets"
  global_route -end_incremental
  detailed_route -output_drc $out/eco_hold_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # FINAL VIEWS, as the ECO stage writes them: the database keeps the M7 reservation, the DEF leaves the
  # obstructions out, and both are written before the extraction.
  write_db $out/6_final.odb
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_def $out/6_final.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.v
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/6_final.spef
  read_spef $out/6_final.spef
  set after [expr {[worst_slack -min] * 1.0}]
  puts $report "hold_round repaired"
  puts $report "nets_touched $touched"
  puts $report [format "hold_slack_after_ps %.1f" $after]
  puts $report [format "setup_slack_after_ps %.1f" [expr {[worst_slack -max] * 1.0}]]
  close $report
  puts [format "ECO hold round: worst hold %.1f ps after the round" $after]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical_after.rpt
}

if {$worst >= $margin} {
  puts $report "hold_round none"
  close $report
  puts [format "ECO hold round: worst hold %.1f ps is at least the margin of %s ps; the layout stays" $worst $margin]
} else {
  puts [format "ECO hold round: worst hold %.1f ps is under the margin of %s ps; hold is repaired again" $worst $margin]
  hold_round $out $margin $report
}
