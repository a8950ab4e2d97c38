# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which exists only now. The
# constraints are read again with the tree built, before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(LDC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
