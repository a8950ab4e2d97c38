source $::env(LDC_ROOT)/flow/scan_swap.tcl
