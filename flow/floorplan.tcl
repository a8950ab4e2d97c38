source $::env(LDC_ROOT)/flow/m7_reserve.tcl
source $::env(LDC_ROOT)/flow/scan_swap.tcl
