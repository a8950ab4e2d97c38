export LDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DESIGN_NAME = ldc
export PLATFORM = asap7
export NUM_CORES = 8

# LIBRARIES AND CORNERS
# LVT carries the design; SLVT is there for timing repair only.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Besides what the platform bars, registers keep to flops with a scan twin. The platform bars every cell
# of the xp drive strengths, and with them the hold buffers HB1xp67 to HB4xp67. Those are named here by
# family, so that hold repair can use delay cells in place of buffer chains. The platform
# assigns this list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1I*xp*_ASAP7* A2O1A1O1I*xp*_ASAP7* AOI*xp*_ASAP7* \
  HA*xp*_ASAP7* INV*xp*_ASAP7* MAJI*xp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* \
  OAI*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*

# CONSTRAINTS
# The flow times scan shift paths in the functional mode, so the enable stays free here.
export SDC_FILE = $(LDC_ROOT)/constraints/func.sdc
export SCAN_EN_FREE = 1

# FLOORPLAN
# The die follows from the cell area of the first synthesis of the frozen RTL (a6dc8eb): synthesized area
# plus the scan swap, 7,043.3 + 850.6 um2. It stays fixed whatever later synthesis gives.
export LDC_CELL_AREA = 7893.9
export LDC_UTILIZATION = 0.50
export LDC_ASPECT = 1.5
# The core stands one row inside the die at the top and bottom and two sites inside at each side.
export LDC_EDGE_ROWS = 1
export LDC_EDGE_SITES = 2
export PRE_FLOORPLAN_TCL = $(LDC_ROOT)/flow/die_size.tcl
export POST_FLOORPLAN_TCL = $(LDC_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LDC_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LDC_ROOT)/flow/pin_place.tcl
export LDC_PIN_ORDER = $(LDC_ROOT)/flow/pin_order.cfg
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TIE_SEPARATION = 2

# POWER GRID
export PDN_TCL = $(LDC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(LDC_ROOT)/flow/pdn_post.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LDC_ROOT)/flow/global_place.tcl
# Spare cell groups: grid pitch in x and y, and the control registers that earn a grid cell a second group.
export LDC_SPARE_PITCH_X = 18.9
export LDC_SPARE_PITCH_Y = 15.12
export LDC_SPARE_CONTROL_REGISTERS = 60
export POST_DETAIL_PLACE_TCL = $(LDC_ROOT)/flow/place_report.tcl
# REPAIR MARGINS
# Hold: the block keeps 6 ps of hold at FF on sign-off's extraction beyond the 8 ps uncertainty, since a
# top's flat timing reads hold inside a block 4 to 6 ps worse than the block alone. The flow's final FF
# hold read 1.4 ps better than sign-off's in R13 (10.1 against 8.7 ps), so the flow repairs to 8 ps.
# Setup: no margin. In the timing study at 833 ps the worst slack only grew after the tree (+17.3 ps,
# then +17.5 at global route and +23.1 on extraction), and sign-off read 5.2 ps better than the flow's
# last figure in R13; a margin would resize cells on paths that meet, as the study counted.
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0

# ROUTING LAYERS
# M8 and M9 carry the power grid only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
export PRE_CTS_TCL = $(LDC_ROOT)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LDC_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(LDC_ROOT)/flow/cts.tcl

# ROUTING
# Detailed routing that has not converged by then is stopped rather than left to run on.
export DETAILED_ROUTE_END_ITERATION = 40

# FINISH
# M8 and M9 have no resistance in the platform, which stops the final drop analysis.
export PRE_FINAL_REPORT_TCL = $(LDC_ROOT)/flow/final_pre.tcl

# ECO
# The ECO repairs what misses on the extracted layout, hold to the flow's margin (see REPAIR MARGINS).
export LDC_ECO_HOLD_MARGIN = 8
# The hold trim keeps 1 ps more than the repair: trimmed at 8 ps, the flow read +7.4 ps of FF hold and sign-off
# +5.7 ps, under the block's 6 ps.
export LDC_HOLD_TRIM_MARGIN = 9
# SLVT where the timing study gained: near endpoints (under 5% of the core period) of the lookup loop, the
# tags' clock-gate enables, the resamplers and the mesh interpolation, at the ECO stage (flow/slvt_rule.tcl).
export LDC_SLVT_NEAR_PCT = 5
export LDC_SLVT_ROUNDS = 3
export LDC_PORT_BUFFER = BUFx2_ASAP7_75t_L
