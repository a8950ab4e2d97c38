# INPUTS
# FLOW is the layout's build folder and FLOW_SETTINGS its settings files (flow/config.mk for the slot layout, with
# flow/compact.mk over it for the compact derivative).
FLOW_SETTINGS ?= flow/config.mk
# STAGE picks the layout under judgement: the final one with its hand-off views, or the placed one.
FLOW ?= build/flow
STAGE ?= final
RESULTS ?= $(FLOW)/results/asap7/ldc/base
SCAN_RECORD ?= $(RESULTS)
RTL_DIR ?= rtl
SYNTH_NETLIST ?= $(FLOW)/synth/ldc.v
ifeq ($(STAGE),placed)
LAYOUT_DEF ?= $(FLOW)/ldc_placed.def
SCAN_NETLIST ?= $(FLOW)/ldc_placed.v
ABSTRACT_LEF ?=
else
LAYOUT_DEF ?= $(FLOW)/ldc_final.def
LAYOUT_GDS ?= $(FLOW)/ldc_final.gds
LAYOUT_SPEF ?= $(FLOW)/handoff/ldc.spef
SCAN_NETLIST ?= $(FLOW)/handoff/ldc.v
ABSTRACT_LEF ?= $(FLOW)/handoff/ldc.lef
endif
HANDOFF_NETLIST ?= $(FLOW)/handoff/ldc.v
# The speed grades that the layout serves: both on the slot layout, 1.0 GHz alone on the compact derivative.
GRADES ?= 1200 1000
HANDOFF_SDCS ?= $(foreach grade,$(GRADES),$(foreach mode,func shift,$(foreach corner,ss ff,\
  $(FLOW)/handoff/ldc_$(grade)_$(mode)_$(corner).sdc)))
# Sign-off's output folder of each grade, where the constraints as it read them stand.
SIGNOFF_DIR_1200 ?= build/signoff/ldc_1200
SIGNOFF_DIR_1000 ?= build/signoff/ldc
GRADE_PERIOD_1200 = 833
GRADE_PERIOD_1000 = 1000

WORK ?= build/scripts
SLVT_LIMIT_PCT = 28

export FLOW_HOME ?= /opt/orfs/flow
export OPENROAD ?= openroad
export SIMULATOR ?= $(shell sed -n 's/^SIMULATOR ?= *//p' tools/tools.mk)
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
LEFS = $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LEF_DIR)/fakeram_256x128.lef \
  $(LEF_DIR)/fakeregfile_128x64.lef

SCAN_SHIFT = scripts/scan_shift_sim
RESET_X = scripts/four_state_sim
SLVT_SHARE = python3 scripts/slvt_share.py --limit-pct $(SLVT_LIMIT_PCT)
M7_RESERVED = python3 scripts/m7_reserved.py --tech-lef $(TECH_LEF)
PIN_ORDER = scripts/check_pin_order
BREAK = python3 scripts/break_copy.py
HANDOFF_SDC = LDC_NETLIST=$(HANDOFF_NETLIST) timeout 600 $(OPENROAD) -exit -no_init -no_splash \
  scripts/check_handoff_sdc.tcl
EDGE = python3 scripts/check_edge.py --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
SPARE_MAX_DISTANCE_UM = 35
SPARE_MASTERS = INVx2 NAND2x2 NOR2x2 AOI21x1 OAI21x1 XOR2x2 BUFx4 SDFHx1
SPARE_REPORT = python3 scripts/spare_report.py --max-distance $(SPARE_MAX_DISTANCE_UM) --group-rows 2 \
  $(foreach master,$(SPARE_MASTERS),--master $(master)_ASAP7_75t_L)
scan_enable = LDC_DEF=$(1) LDC_SPEF=$(LAYOUT_SPEF) $(OPENROAD) -exit -no_init -threads 4 scripts/scan_enable_timing.tcl
SCAN_ENABLE = $(call scan_enable,$(LAYOUT_DEF))
# The floorplan check prints a line for each rule. The log keeps them all, and only its failures, the
# count of scan flops and the verdict are shown.
floorplan_check = LDC_DEF=$(1) LDC_RESULTS=$(2) LDC_FLOW_SETTINGS="$(FLOW_SETTINGS)" $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl \
  > $(3)/floorplan.log 2>&1; status=$$?; grep -E '^FAIL|^PASS every scan flop|^FLOORPLAN CHECK' $(3)/floorplan.log; \
  exit $$status

.PHONY: checks selftests scan-shift-sim four-state-sim four-state-rtl four-state-netlist slvt-share m7-reserved \
  pin-order scan-shift-sim-selftest four-state-sim-selftest slvt-share-selftest m7-reserved-selftest \
  pin-order-selftest scan-enable scan-enable-selftest handoff-sdc handoff-sdc-selftest handoff-grade \
  handoff-grade-selftest edge edge-selftest \
  spare-report spare-report-selftest floorplan floorplan-selftest

checks: scan-shift-sim four-state-sim slvt-share m7-reserved pin-order scan-enable handoff-sdc handoff-grade edge \
  spare-report floorplan

selftests: scan-shift-sim-selftest four-state-sim-selftest slvt-share-selftest m7-reserved-selftest pin-order-selftest \
  scan-enable-selftest handoff-sdc-selftest handoff-grade-selftest edge-selftest spare-report-selftest floorplan-selftest

# CHECKS
scan-shift-sim:
	$(SCAN_SHIFT) $(SCAN_NETLIST) $(SCAN_RECORD)/scan_chains.tsv $(WORK)/scan_shift

four-state-sim: four-state-rtl four-state-netlist

four-state-rtl:
	$(RESET_X) $(RTL_DIR) $(WORK)/four_state/rtl

four-state-netlist:
	$(RESET_X) $(SYNTH_NETLIST) $(WORK)/four_state/netlist

slvt-share:
	$(SLVT_SHARE) --def $(LAYOUT_DEF) $(LEFS)

# An empty ABSTRACT_LEF judges the DEF alone, and the verdict says so.
m7-reserved:
	$(M7_RESERVED) --def $(LAYOUT_DEF) $(if $(ABSTRACT_LEF),--lef $(ABSTRACT_LEF))

pin-order:
	LDC_FLOW_SETTINGS="$(FLOW_SETTINGS)" $(PIN_ORDER) $(LAYOUT_DEF) $(SCAN_RECORD) $(WORK)/pin_order

# Every hand-off SDC must read in a plain session against the hand-off netlist.
handoff-sdc:
	LDC_HANDOFF_SDCS="$(HANDOFF_SDCS)" $(HANDOFF_SDC)

# Each hand-off SDC against its grade's core period and against the constraints that sign-off read for its
# grade, mode and corner. The file's name gives all three.
sdc_field = $(word $(1),$(subst _, ,$(notdir $(basename $(2)))))
handoff_grade = python3 scripts/check_handoff_grade.py --period-ps $(GRADE_PERIOD_$(call sdc_field,2,$(1))) \
  --mode $(call sdc_field,3,$(1)) --signoff-sdc $(SIGNOFF_DIR_$(call sdc_field,2,$(1)))/timing/$(call sdc_field,3,$(1))/$(if \
  $(filter ss,$(call sdc_field,4,$(1))),SS,FF)/effective.sdc $(1)
handoff-grade:
	@status=0; $(foreach sdc,$(HANDOFF_SDCS),$(call handoff_grade,$(sdc)) || status=1;) exit $$status

# The enable's setup at the slow corner in shift mode, on the final layout and its extraction.
scan-enable:
	@mkdir -p $(WORK)/scan_enable
	LDC_SDC=constraints/shift.sdc LDC_REPORT=$(WORK)/scan_enable/scan_enable.rpt $(SCAN_ENABLE)

# Every shape of the GDS and of the abstract inside the outline, layer by layer.
edge:
	@mkdir -p $(WORK)/edge
	$(EDGE) --def $(LAYOUT_DEF) --gds $(LAYOUT_GDS) --lef $(ABSTRACT_LEF) --report $(WORK)/edge/edge.rpt

# Spare cells by type and group, and each type within reach of every standard cell.
spare-report:
	@mkdir -p $(WORK)/spares
	$(SPARE_REPORT) --def $(LAYOUT_DEF) --report $(WORK)/spares/spare_report.rpt $(LEFS)

# Outline, macros, pins, chains and layers. CI runs it on the placed layout; here it also sees the
# chains of an ECO.
floorplan:
	@mkdir -p $(WORK)/floorplan
	@$(call floorplan_check,$(LAYOUT_DEF),$(SCAN_RECORD),$(WORK)/floorplan)

# SELF-TESTS
# Each check gets a broken copy of its input and must fail on it, for the reason that its verdict names.
SELFTEST = $(WORK)/selftest
CHAINS = $(SCAN_RECORD)/scan_chains.tsv
CHAIN_LISTING = $(SCAN_RECORD)/scan_chains.txt
comma = ,
expect_failure = verdict=$$($(1)); code=$$?; echo "$$verdict"; \
  if [ $$code -ne 0 ] && echo "$$verdict" | grep -q "$(2)"; then echo "self-test passed: the broken copy fails"; \
  else echo "self-test FAILED: the broken copy was not caught"; exit 1; fi
expect_pass = verdict=$$($(1)); code=$$?; echo "$$verdict"; \
  if [ $$code -eq 0 ] && echo "$$verdict" | grep -q "$(2)"; then echo "self-test passed: the sound copy passes"; \
  else echo "self-test FAILED: the sound copy was not passed"; exit 1; fi

scan-shift-sim-selftest:
	$(BREAK) swap-scan-in $(SCAN_NETLIST) $(SELFTEST)/scan_swapped.v
	@$(call expect_failure,$(SCAN_SHIFT) $(SELFTEST)/scan_swapped.v $(CHAINS) $(SELFTEST)/scan_swapped,bits leaving)
	$(BREAK) cut-chain $(SCAN_NETLIST) $(SELFTEST)/scan_cut.v --chains $(CHAIN_LISTING)
	@$(call expect_failure,$(SCAN_SHIFT) $(SELFTEST)/scan_cut.v $(CHAINS) $(SELFTEST)/scan_cut,bits leaving)

four-state-sim-selftest:
	$(BREAK) drop-reset $(RTL_DIR) $(SELFTEST)/rtl_no_reset
	@$(call expect_failure,$(RESET_X) $(SELFTEST)/rtl_no_reset $(SELFTEST)/four_state,rgb_valid in)

slvt-share-selftest:
	$(BREAK) slvt $(LAYOUT_DEF) $(SELFTEST)/slvt.def
	@$(call expect_failure,$(SLVT_SHARE) --def $(SELFTEST)/slvt.def $(LEFS),cells are SLVT)

m7-reserved-selftest:
	$(BREAK) m7-wire $(LAYOUT_DEF) $(SELFTEST)/m7_wire.def
	@$(call expect_failure,$(M7_RESERVED) --def $(SELFTEST)/m7_wire.def,reserved track (signal wire))
	$(BREAK) m7-via $(LAYOUT_DEF) $(SELFTEST)/m7_via.def
	@$(call expect_failure,$(M7_RESERVED) --def $(SELFTEST)/m7_via.def,reserved track (special wire))
	$(BREAK) m7-abstract $(LAYOUT_DEF) $(SELFTEST)/m7_abstract.lef
	@$(call expect_failure,$(M7_RESERVED) --def $(LAYOUT_DEF) --lef $(SELFTEST)/m7_abstract.lef,(abstract obstruction))

pin-order-selftest:
	$(BREAK) swap-pins $(LAYOUT_DEF) $(SELFTEST)/swapped_pins.def
	@$(call expect_failure,$(PIN_ORDER) $(SELFTEST)/swapped_pins.def $(SCAN_RECORD) $(SELFTEST)/pins,edge W in the order)

handoff-sdc-selftest:
	$(BREAK) rename-port $(firstword $(HANDOFF_SDCS)) $(SELFTEST)/renamed_port.sdc
	@$(call expect_failure,LDC_HANDOFF_SDCS=$(SELFTEST)/renamed_port.sdc $(HANDOFF_SDC),port 'renamed_raw_valid' not found)

# A 1.2 GHz file written with the core period left at 1000 ps must fail.
handoff-grade-selftest:
	@mkdir -p $(SELFTEST)/grade
	LDC_CLK_PERIOD=1000 LDC_CORNER=slow LDC_SDC=constraints/func.sdc LDC_HANDOFF_SDC=$(SELFTEST)/grade/ldc_1200_func_ss.sdc \
	  LDC_DEF=$(LAYOUT_DEF) LDC_SPEF=$(LAYOUT_SPEF) $(OPENROAD) -exit -no_init -threads 4 flow/write_handoff_sdc.tcl \
	  > $(SELFTEST)/grade/write.log 2>&1 || (tail -20 $(SELFTEST)/grade/write.log; exit 1)
	@$(call expect_failure,$(call handoff_grade,$(SELFTEST)/grade/ldc_1200_func_ss.sdc),clk period 1000.0 ps$(comma) grade 833 ps)

# The bound from the enable's port cut to 100 ps beyond its input budget, below the delay of its buffer tree.
scan-enable-selftest:
	@mkdir -p $(SELFTEST)
	sed 's/set_max_delay 10000 -from \[get_ports scan_en\]/set_max_delay 2100 -from [get_ports scan_en]/' \
	  constraints/shift.sdc > $(SELFTEST)/shift_cut.sdc
	grep -q "set_max_delay 2100 -from" $(SELFTEST)/shift_cut.sdc
	@$(call expect_failure,LDC_SDC=$(SELFTEST)/shift_cut.sdc LDC_REPORT=$(SELFTEST)/scan_enable_cut.rpt $(SCAN_ENABLE),SCAN ENABLE FAIL: worst setup slack -)
	$(BREAK) use-spare-tied-enable $(LAYOUT_DEF) $(SELFTEST)/spare_tied_enable/ldc.def --chains $(CHAIN_LISTING)
	@$(call expect_failure,LDC_SDC=constraints/shift.sdc LDC_REPORT=$(SELFTEST)/spare_tied_enable/scan_enable.rpt \
	  $(call scan_enable,$(SELFTEST)/spare_tied_enable/ldc.def),untimed: spare_g[0-9]*_flop/SE)
	$(BREAK) splice-used-spare $(LAYOUT_DEF) $(SELFTEST)/spare_used_enable/ldc.def --chains $(CHAIN_LISTING)
	@$(call expect_pass,LDC_SDC=constraints/shift.sdc LDC_REPORT=$(SELFTEST)/spare_used_enable/scan_enable.rpt \
	  $(call scan_enable,$(SELFTEST)/spare_used_enable/ldc.def),SCAN ENABLE PASS: .*with [1-9][0-9]* used spare flops)

edge-selftest:
	$(BREAK) edge-gds $(LAYOUT_GDS) $(SELFTEST)/edge.gds
	@$(call expect_failure,$(EDGE) --def $(LAYOUT_DEF) --gds $(SELFTEST)/edge.gds --lef $(ABSTRACT_LEF),gds 30 / 0 M3 drawing 0.050 um beyond the S edge)

# The XOR2 spares of the west third drive nets of their own, which leaves that third without one.
XOR2_OUT_OF_REACH = beyond $(SPARE_MAX_DISTANCE_UM) um of their nearest unused spare: 1 of 8 (XOR2x2_ASAP7_75t_L)
spare-report-selftest:
	$(BREAK) drop-spares $(LAYOUT_DEF) $(SELFTEST)/no_xor2.def
	@$(call expect_failure,$(SPARE_REPORT) --def $(SELFTEST)/no_xor2.def $(LEFS),no xor2 in any group)
	$(BREAK) use-spares $(LAYOUT_DEF) $(SELFTEST)/used_xor2.def
	@$(call expect_failure,$(SPARE_REPORT) --def $(SELFTEST)/used_xor2.def $(LEFS),$(XOR2_OUT_OF_REACH))

# A spare flop spliced into chain 0 must fail while its D is still tied, and pass once D is on a
# functional net. Each copy gets a chain record one flop longer.
floorplan_copy = $(call floorplan_check,$(1)/ldc.def,$(1),$(1))
UNUSED_CHAIN = $(SELFTEST)/spare_unused_chain
USED_CHAIN = $(SELFTEST)/spare_used_chain
UNUSED_IN_CHAIN = unused spare spare_g[0-9]*_flop is in a chain
USED_IN_CHAIN = [1-9][0-9]* used spare flops$(comma) [1-9][0-9]* of them on chains
floorplan-selftest:
	$(BREAK) splice-spare $(LAYOUT_DEF) $(UNUSED_CHAIN)/ldc.def --chains $(CHAIN_LISTING)
	@$(call expect_failure,$(call floorplan_copy,$(UNUSED_CHAIN)),$(UNUSED_IN_CHAIN))
	$(BREAK) splice-used-spare $(LAYOUT_DEF) $(USED_CHAIN)/ldc.def --chains $(CHAIN_LISTING)
	@$(call expect_pass,$(call floorplan_copy,$(USED_CHAIN)),$(USED_IN_CHAIN))
