# COMPACT DERIVATIVE
# Releases 2.0 and 2.1: the block's RTL laid out again in a 3:2 die of at most 24,945 um2, at the block's
# 1.0 GHz targets, with the slot layout's ports on the same edges in the same order. This file holds only the
# settings that differ from the slot layout's, which it reads first (flow/config.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The outline is the largest 3:2 die on the row and site grid within 24,945 um2: 192.78 x 128.52 um (24,776 um2).
# It follows from the cell area of the derivative's first synthesis, of release 2.0's RTL at 1000 ps, as the
# floorplan reads it, plus the scan swap: 7,100.0 + 862.8 um2, with the macros' 7,584.2 um2, at a
# starting utilization of 63%. The area stays fixed whatever later synthesis gives. At 62% the die would be
# 193.59 x 129.06 um (24,985 um2), over the bound.
export LDC_CELL_AREA = 7962.9
export LDC_UTILIZATION = 0.63
# The macro plan: the banks in the south-west as in the slot layout, the mesh SRAM at the north edge east of the
# north pins, and the row stores at the slot layout's places under it (flow/macro_place.tcl; block specification, section
# Floorplan of the compact derivative).
export LDC_MACRO_PLAN = north_mesh
export LDC_ROW_STORE_X = 144.18

# PLACEMENT
# The placer's density target sits above the core's routed utilization, as the slot layout's 0.60 does. At
# 0.60 on this core (66.4% routed) the cells spread over nearly every free row: the clock tree took 29.9 mm and
# 756 leaf buffers against 1.3's 27.1 mm and 726, and the standard-cell energy of the workload read 1,066.3 nJ.
# At 0.70 the units pack closer: 28.3 mm and 699 leaves, 4.7% less wire at global route (block specification,
# section Floorplan of the compact derivative).
export PLACE_DENSITY = 0.70
# Spare groups: the grid pitches follow from the share of about 2% of the placed cells and the reach of 35 um
# (block specification, section Spare cells of the compact derivative): 13 x 10 grid cells on the core.
export LDC_SPARE_PITCH_X = 14.82
export LDC_SPARE_PITCH_Y = 12.80

# CLOCK TREE

# ROUTING

# FINISH

# ECO
# The hold trim keeps every hold cell that drives an SRAM pin (flow/hold_trim.tcl).
export LDC_HOLD_TRIM_KEEP_SRAM = 1
