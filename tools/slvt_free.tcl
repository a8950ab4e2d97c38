# REPAIR WITHOUT A POWER PRICE
# The router's repair weighs 1% of estimated power at 0.5% of area, so that a swap to SLVT loses to
# sizing or buffering wherever either also closes the path. The speed study's second run sets the price
# to zero before the floorplan's repair, and the database carries it to every later stage.
set_opt_config -area_per_power 0
report_opt_config

source $::env(LDC_ROOT)/flow/die_size.tcl
