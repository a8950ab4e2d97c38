# SCAN RECORD
# Each chain's length and inversion count, traced in the placed netlist, for the scan shift simulation.
source $::env(LDC_ROOT)/flow/scan_trace.tcl
set block [ord::get_db_block]
set summary [open $::env(RESULTS_DIR)/scan_chains.tsv w]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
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
