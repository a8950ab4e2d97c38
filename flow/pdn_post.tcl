source $::env(LDC_ROOT)/flow/pdn_pins.tcl
source $::env(LDC_ROOT)/flow/m7_reserve.tcl
