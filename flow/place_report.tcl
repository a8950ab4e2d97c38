# TIMING AT PLACEMENT
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_hold_paths.rpt
report_worst_slack -max -digits 1 > $reports/place_timing_summary.rpt
report_tns -digits 1 >> $reports/place_timing_summary.rpt
report_worst_slack -min -digits 1 >> $reports/place_timing_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

source $::env(LDC_ROOT)/flow/scan_record.tcl
