read_db $::env(LDC_ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl

# ROUTABILITY
# A global route of a copy, which leaves the placed database as it is.
set clean [check_routability -report_file $::env(LDC_REPORT)]
puts "check_routability: [expr {$clean ? {routes clean} : {congested}}]"
