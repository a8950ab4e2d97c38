# COMPACT DERIVATIVE
# Release 2.0: the RTL of release 1.4 laid out again in a 3:2 die of at most 24,945 um2, at the block's
# 1.0 GHz targets, with 1.4's ports on the same edges in the same order. This file holds only the settings
# that differ from release 1.4's, which it reads first (flow/config.mk).
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The outline is the largest 3:2 die on the row and site grid within 24,945 um2: 192.78 x 128.52 um (24,776 um2).
# It follows from the cell area of the derivative's first synthesis, at 1000 ps (commit of release 1.4's RTL),
# as the floorplan reads it, plus the scan swap: 7,100.0 + 862.8 um2, with the macros' 7,584.2 um2, at a
# starting utilization of 63%. The area stays fixed whatever later synthesis gives. At 62% the die would be
# 193.59 x 129.06 um (24,985 um2), over the bound.
export LDC_CELL_AREA = 7962.9
export LDC_UTILIZATION = 0.63
# The macro plan: the banks in the south-west as in release 1.4, the mesh SRAM at the north edge east of the north
# pins, and the row stores at release 1.4's places under it (flow/macro_place.tcl; block specification, section
# Floorplan of the compact derivative).
export LDC_MACRO_PLAN = north_mesh
export LDC_ROW_STORE_X = 144.18

# PLACEMENT
# Spare groups: the grid pitches follow from the share of about 2% of the placed cells and the reach of 35 um
# (block specification, section Spare cells of the compact derivative): 13 x 10 grid cells on the core.
export LDC_SPARE_PITCH_X = 14.82
export LDC_SPARE_PITCH_Y = 12.80

# CLOCK TREE

# ROUTING

# FINISH

# ECO
