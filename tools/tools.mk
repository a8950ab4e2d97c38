# TOOLS
GATESYN ?= gatesyn
SIMULATOR ?= poppy sim
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# SYNTHESIS
$(NETLIST): $(BUILD)/synth.inputs.sha tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	LDC_TOP=$(TOP) LDC_RTL_FILES="$(RTL_FILES)" LDC_SDC=$(SDC) LDC_SYNTH_DIR=$(SYNTH_DIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# PLACE AND ROUTE
# The stock flow runs on the router with the netlist from synthesis. The netlist and its constraints
# are copied into the flow's results only when their content changes, and -o keeps the flow from
# synthesizing them again. Since -o also hides their changes from the flow, a copy removes the
# flow's first database, which the later stages follow.
# The router's tree builder spends skew on timing unless a limit bounds it, and the port registers
# must stay within 30 ps of the mean clock arrival, so the tree is held to 25 ps of skew.
CTS_ARGS = -max_skew 25 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
  CTS_ARGS="$(CTS_ARGS)" \
  -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	@mkdir -p $(RESULTS)
	cmp -s $< $@ || (cp $< $@ && rm -f $(RESULTS)/1_synth.odb)
	cmp -s $(SDC) $(RESULTS)/1_2_yosys.sdc || (cp $(SDC) $(RESULTS)/1_2_yosys.sdc && rm -f $(RESULTS)/1_synth.odb)

# ECO
# The ECO script runs in the flow's own environment, which has both corners' libraries. The flow's run
# target pipes the router's output through tee, so success is judged by the report that the script
# writes last.
ECO = rm -f $(ECO_DIR)/6_final.def $(ECO_DIR)/eco_electrical_after.rpt && \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco LDC_ECO_DIR=$(CURDIR)/$(ECO_DIR) \
  > $(BUILD)/eco.log 2>&1 && test -f $(ECO_DIR)/eco_electrical_after.rpt || (tail -20 $(BUILD)/eco.log; exit 1)
ECO_GDS = mkdir -p $(BUILD)/logs/asap7/$(TOP)/eco && $(ORFS) FLOW_VARIANT=eco do-gds > $(BUILD)/eco_gds.log 2>&1 || (tail -20 $(BUILD)/eco_gds.log; exit 1)

# HAND-OFF VIEWS
# Each timing model is written in a session of its own, with that corner's libraries alone.
WRITE_ABSTRACT = LDC_ODB=$(ECO_DIR)/6_final.odb LDC_LEF=$@ LDC_M7_BLOCKAGE=$(HANDOFF)/$(TOP)_m7_blockage.txt \
  LDC_PIN_ORDER_OUT=$(HANDOFF)/$(TOP)_pin_order.txt $(LAYPNR) -exit -no_init -threads $(THREADS) \
  flow/write_abstract.tcl > $(HANDOFF)/abstract.log 2>&1 || (tail -20 $(HANDOFF)/abstract.log; exit 1)
WRITE_TIMING_VIEW = rm -f $@ && $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/write_timing_view.tcl \
  RUN_LOG_NAME_STEM=view_$(1) LDC_VIEW_CORNER=$(1) LDC_ODB=$(CURDIR)/$(ECO_DIR)/6_final.odb \
  LDC_SPEF=$(CURDIR)/$(ECO_DIR)/6_final.spef LDC_VIEW_SDC=$(CURDIR)/$(VIEWS_SDC) \
  LDC_VIEW_LIB=$(CURDIR)/$@ > $(HANDOFF)/view_$(1).log 2>&1 && test -f $@ || (tail -20 $(HANDOFF)/view_$(1).log; exit 1)

# LAYOUT VIEWS
# The router's database is read only by the router, so the placed layout leaves it as DEF and Verilog.
$(PLACED_DEF): $(RESULTS)/3_place.odb flow/write_views.tcl
	LDC_ODB=$< LDC_DEF=$@ LDC_NETLIST=$(PLACED_NETLIST) $(LAYPNR) -exit -no_init -threads $(THREADS) \
	  flow/write_views.tcl > $(BUILD)/write_views.log 2>&1 || (tail -20 $(BUILD)/write_views.log; exit 1)

# EQUIVALENCE
# The placed netlist is proved equal to the RTL in a chain of three jobs: the RTL against the
# synthesized netlist, guided by the stages of synthesis; that netlist against the router's copy of
# it; and the router's copy against the placed netlist. A single job from the RTL to the placed
# netlist, with the same guide, ended without an answer after 15 minutes, as did the first job on the
# router's copy. The checker refuses paths through links and inputs in its own folder, so it runs in
# the real folder with its inputs one level down. The last job drops the scan outputs on both sides.
EQ_DIR = $(BUILD)/equivalence
EQ_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
EQ_NETLIST = LDC_NETLIST=$@ $(LAYPNR) -exit -no_init -threads $(THREADS) flow/equivalence_netlist.tcl \
  > $@.log 2>&1 || (tail -20 $@.log; exit 1)

$(EQ_DIR)/in/placed.v: $(RESULTS)/3_place.odb flow/equivalence_netlist.tcl
	@mkdir -p $(@D)
	LDC_ODB=$< LDC_DROP_SCAN_OUT=1 $(EQ_NETLIST)

$(EQ_DIR)/in/read.v: $(RESULTS)/1_synth.odb flow/equivalence_netlist.tcl
	@mkdir -p $(@D)
	LDC_ODB=$< LDC_DROP_SCAN_OUT=0 $(EQ_NETLIST)

$(EQ_DIR)/in/read_scanless.v: $(RESULTS)/1_synth.odb flow/equivalence_netlist.tcl
	@mkdir -p $(@D)
	LDC_ODB=$< LDC_DROP_SCAN_OUT=1 $(EQ_NETLIST)

$(EQ_DIR)/in/ref.v: $(BUILD)/synth.inputs.sha
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) -o $@ --findings $(EQ_DIR)/in/findings.txt \
	  $(RTL_FILES) > $@.log 2>&1 || (tail -20 $@.log; exit 1)

# Job file: golden, candidate, extra lines.
eq_job = printf '%s\n' \
	  "input_paths:" "  - $(1)" "  - $(2)" \
	  "verilog_design1_top: '$(TOP)'" "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk', 'ring_clk']" "control_rule: off" \
	  "constants: {scan_en: 0}" "threads: $(THREADS)" "budget_wall_s: $(EQ_BUDGET_S)" $(3)

equivalence: place
	$(MAKE) --no-print-directory equivalence-jobs

equivalence-jobs: $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/read.v $(EQ_DIR)/in/read_scanless.v $(EQ_DIR)/in/placed.v
	rm -rf $(EQ_DIR)/in/stages && cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	cp $(NETLIST) $(EQ_DIR)/in/synth.v
	$(call eq_job,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/synth.v'$(comma) 'in/ref.v.boxes'],\
	  "hints: ['in/stages']" "report_json: rtl.json" "log_file: rtl.log") > $(EQ_DIR)/rtl.yaml
	$(call eq_job,['in/synth.v'],['in/read.v'],"report_json: read.json" "log_file: read.log") > $(EQ_DIR)/read.yaml
	$(call eq_job,['in/read_scanless.v'],['in/placed.v'],"report_json: layout.json" "log_file: layout.log") \
	  > $(EQ_DIR)/layout.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config rtl.yaml && $(EQCHECK) --config read.yaml \
	  && $(EQCHECK) --config layout.yaml

# CONGESTION
$(REPORTS)/place_congestion.rpt: $(RESULTS)/3_place.odb tools/place_congestion.tcl
	LDC_ODB=$< LDC_REPORT=$@ PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 \
	  MAX_ROUTING_LAYER=M7 $(LAYPNR) -exit -no_init -threads $(THREADS) tools/place_congestion.tcl \
	  > $(BUILD)/place_congestion.log 2>&1 || (tail -20 $(BUILD)/place_congestion.log; exit 1)
	@grep -h "GRT-9041\|check_routability:" $(BUILD)/place_congestion.log

# POWER GRID
$(REPORTS)/ir_estimate.rpt: $(RESULTS)/3_place.odb flow/ir_estimate.tcl
	LDC_ODB=$< LDC_SDC=$(SDC) LDC_LIMITS=signoff/$(TOP)_1200.limits.toml PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/ir_estimate.tcl > $@ 2>&1 || (tail -20 $@; exit 1)
	@grep -h "^Net \|Percentage drop\|^Total  " $@

# SPEED STUDY
# Run B of the speed study lets repair swap to SLVT without a power price (tools/slvt_free.tcl).
STUDY_SLVT_FREE = PRE_FLOORPLAN_TCL=$(CURDIR)/tools/slvt_free.tcl
