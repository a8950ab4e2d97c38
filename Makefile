TOP = ldc
# LAYOUTS
# One tree builds two layouts of the same RTL. The default is the slot layout of release 1.5 (build/flow,
# flow/config.mk, the core period at 833 ps); LAYOUT=compact builds the compact derivative of release 2.1
# (build/compact, the settings of flow/compact.mk over flow/config.mk, the core period at 1000 ps).
LAYOUT ?= base
# The derivative closes at 1000 ps only, so its period is set here whatever the environment holds.
ifeq ($(LAYOUT),compact)
BUILD ?= build/compact
FLOW_SETTINGS = flow/config.mk flow/compact.mk
export LDC_CLK_PERIOD = 1000
EARLY_CONFIG = signoff/$(TOP)_compact.toml
HANDOFF_GRADES = 1000
else ifeq ($(LAYOUT),base)
BUILD ?= build/flow
FLOW_SETTINGS = flow/config.mk
EARLY_CONFIG = signoff/$(TOP)_1200.toml
HANDOFF_GRADES = 1200 1000
else
$(error LAYOUT is base or compact, not $(LAYOUT))
endif
FLOW_CONFIG = $(lastword $(FLOW_SETTINGS))
BASE_RTL_FILES = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES ?= $(BASE_RTL_FILES)
SDC = constraints/func.sdc
# SPEED GRADE
# The layout is built for the 1.2 GHz grade, and the functional constraints take the core period in ps
# from this variable. Checks of the base grade set it to 1000.
export LDC_CLK_PERIOD ?= 833
THREADS = 8
EQ_BUDGET_S = 1800
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
RESULTS = $(BUILD)/results/asap7/$(TOP)/base
REPORTS = $(BUILD)/reports/asap7/$(TOP)/base
PLACED_DEF = $(BUILD)/$(TOP)_placed.def
PLACED_NETLIST = $(BUILD)/$(TOP)_placed.v
ECO_DIR = $(BUILD)/results/asap7/$(TOP)/eco
FINAL_DEF = $(BUILD)/$(TOP)_final.def
FINAL_GDS = $(BUILD)/$(TOP)_final.gds
HANDOFF = $(BUILD)/handoff
VIEWS_SDC = $(BUILD)/views/$(TOP)_views.sdc

comma := ,
space := $(subst ,, )

.PHONY: all ci synth floorplan place cts route global-route finish eco handoff picture floorplan-picture signoff \
  signoff-scripts flow-ci equivalence early digests check-floorplan check-floorplan-selftest \
  check-constraints views ir-estimate equivalence-jobs clean bench vectors recovery bench-probes stripe-rate model FORCE
all: flow-ci

include tools/tools.mk
include releases.mk
include study.mk

# CONTENT STAMPS
# A stamp changes only when the content of its inputs changes, so a stage runs again only then. The
# flow settings count by section: those above the clock tree for the floorplan, and each later
# section for its own stage.
config_section = sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' $(FLOW_SETTINGS)
restamp = cmp -s $@.new $@ && rm $@.new || (mv $@.new $@; rm -f $(1))

$(BUILD)/synth.inputs.sha: FORCE
	@mkdir -p $(@D)
	@(echo "LDC_CLK_PERIOD=$(LDC_CLK_PERIOD)"; sha256sum $(RTL_FILES) $(SDC) /opt/signoff/sdc.tcl) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/floorplan.inputs.sha: FORCE
	@mkdir -p $(@D)
	@(echo "LDC_CELL_AREA=$(LDC_CELL_AREA) LDC_CLK_PERIOD=$(LDC_CLK_PERIOD)"; { $(foreach file,$(FLOW_SETTINGS),sed '/^# CLOCK TREE$$/,$$d' $(file);) } | sha256sum; \
	  sha256sum flow/die_size.tcl flow/floorplan.tcl \
	  flow/m7_reserve.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pin_place.tcl flow/pin_order.cfg \
	  flow/pdn.tcl flow/pdn_pins.tcl flow/pdn_post.tcl) > $@.new
	@$(call restamp,$(RESULTS)/2_1_floorplan.odb)

$(BUILD)/place.inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_trace.tcl flow/scan_record.tcl \
	  flow/place_report.tcl > $@.new
	@$(call restamp,$(RESULTS)/3_3_place_gp.odb)

$(BUILD)/cts.inputs.sha: FORCE
	@mkdir -p $(@D)
	@(echo '$(CTS_ARGS)'; $(call config_section,CLOCK TREE,ROUTING) | sha256sum; \
	  sha256sum flow/cts_pre.tcl flow/cts.tcl flow/scan_trace.tcl flow/scan_leaf_order.tcl flow/scan_record.tcl) > $@.new
	@$(call restamp,$(RESULTS)/4_1_cts.odb)

$(BUILD)/route.inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(call config_section,ROUTING,FINISH) | sha256sum > $@.new
	@$(call restamp,$(RESULTS)/5_1_grt.odb)

$(BUILD)/eco.inputs.sha: FORCE
	@mkdir -p $(@D)
	@({ $(foreach file,$(FLOW_SETTINGS),sed -n '/^# ECO$$/,$$p' $(file);) } | sha256sum; sha256sum flow/eco.tcl flow/slvt_rule.tcl flow/path_classes.tcl flow/hold_trim.tcl) > $@.new
	@$(call restamp,$(ECO_DIR)/6_final.odb)

$(BUILD)/finish.inputs.sha: FORCE
	@mkdir -p $(@D)
	@($(call config_section,FINISH,ECO) | sha256sum; sha256sum flow/final_pre.tcl) > $@.new
	@$(call restamp,$(RESULTS)/6_1_fill.odb)

# FLOW
synth: $(NETLIST)

floorplan: $(RESULTS)/1_2_yosys.v $(BUILD)/floorplan.inputs.sha
	$(ORFS) floorplan

place: floorplan $(BUILD)/place.inputs.sha
	$(ORFS) place

cts: place $(BUILD)/cts.inputs.sha
	$(ORFS) cts

route: cts $(BUILD)/route.inputs.sha
	$(ORFS) route

global-route: cts $(BUILD)/route.inputs.sha
	$(ORFS) $(CURDIR)/$(RESULTS)/5_1_grt.odb

finish: route $(BUILD)/finish.inputs.sha
	$(ORFS) finish

# The ECO stage repairs what extraction of the routed layout shows; it gives the final database, DEF and GDS,
# which sign-off reads.
eco: finish $(BUILD)/eco.inputs.sha
	$(MAKE) --no-print-directory $(FINAL_DEF) $(FINAL_GDS)

$(ECO_DIR)/6_final.odb: $(RESULTS)/6_final.odb $(BUILD)/eco.inputs.sha
	$(ECO)

$(FINAL_DEF): $(ECO_DIR)/6_final.odb
	cp $(ECO_DIR)/6_final.def $@

# The stream's time stamps are cleared, so that the GDS digest names the layout alone.
$(FINAL_GDS): $(ECO_DIR)/6_final.odb flow/gds_zero_time.py
	$(ECO_GDS)
	python3 flow/gds_zero_time.py $(ECO_DIR)/6_final.gds $@

# HAND-OFF VIEWS
# GDS, abstract, netlist, parasitics and constraints of the final layout, a timing model for each
# corner, the pin order and M7 blockage that the top places the block with, and the spare report, which
# names every spare and tells the used ones from the unused.
GRADE_PERIOD_1200 = 833
GRADE_PERIOD_1000 = 1000
HANDOFF_SDCS = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,func shift,$(foreach corner,ss ff,\
  $(HANDOFF)/$(TOP)_$(grade)_$(mode)_$(corner).sdc)))
handoff_field = $(word $(1),$(subst _, ,$(notdir $(basename $(2)))))

handoff: eco
	$(MAKE) --no-print-directory $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_ss.lib $(HANDOFF)/$(TOP)_ff.lib \
	  $(HANDOFF_SDCS)
	cp $(FINAL_GDS) $(HANDOFF)/$(TOP).gds
	cp $(ECO_DIR)/6_final.v $(HANDOFF)/$(TOP).v
	cp $(ECO_DIR)/6_final.spef $(HANDOFF)/$(TOP).spef
	python3 scripts/spare_report.py --max-distance 35 --group-rows 2 --def $(FINAL_DEF) \
	  --report $(HANDOFF)/$(TOP)_spares.rpt $(SPARE_LEFS) > $(HANDOFF)/spares.log; test -s $(HANDOFF)/$(TOP)_spares.rpt
	@ls -l $(HANDOFF)

$(HANDOFF)/$(TOP).lef: $(ECO_DIR)/6_final.odb flow/write_abstract.tcl
	@mkdir -p $(@D)
	$(WRITE_ABSTRACT)

# The timing views hold arcs and the registers' own checks, which no period changes, so one pair serves
# both grades. They are written from the 1.2 GHz grade's constraints.
$(VIEWS_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF)/$(TOP)_ss.lib: $(ECO_DIR)/6_final.odb $(VIEWS_SDC) flow/write_timing_view.tcl
	$(call WRITE_TIMING_VIEW,slow)

$(HANDOFF)/$(TOP)_ff.lib: $(ECO_DIR)/6_final.odb $(VIEWS_SDC) flow/write_timing_view.tcl
	$(call WRITE_TIMING_VIEW,fast)

# The constraints of each grade and mode at each corner, read as sign-off reads them and written with every
# port budget resolved to a number, so that they read in a plain session. They are written from the final
# DEF, since the router's own session resolves the budgets against an SRAM's clock pin where sign-off
# takes a register. The file's name gives the grade, mode and corner.
$(HANDOFF_SDCS): $(FINAL_DEF) $(ECO_DIR)/6_final.spef /opt/signoff/sdc.tcl flow/write_handoff_sdc.tcl \
  constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	LDC_CLK_PERIOD=$(GRADE_PERIOD_$(call handoff_field,2,$@)) \
	  LDC_CORNER=$(if $(filter ss,$(call handoff_field,4,$@)),slow,fast) \
	  LDC_SDC=constraints/$(call handoff_field,3,$@).sdc LDC_HANDOFF_SDC=$@ \
	  LDC_DEF=$(FINAL_DEF) LDC_SPEF=$(ECO_DIR)/6_final.spef $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  flow/write_handoff_sdc.tcl > $(@:.sdc=.log) 2>&1 || (tail -20 $(@:.sdc=.log); exit 1)

# Each timing view beside flat timing of the final netlist at its own corner, for a few arcs.
VIEW_COMPARES = $(BUILD)/views/view_compare_ss.rpt $(BUILD)/views/view_compare_ff.rpt
.PHONY: view-compare
view-compare: handoff
	$(MAKE) --no-print-directory $(VIEW_COMPARES)

$(BUILD)/views/view_compare_%.rpt: $(HANDOFF)/$(TOP)_%.lib $(VIEWS_SDC) $(FINAL_DEF) \
  $(ECO_DIR)/6_final.spef flow/compare_views.tcl
	LDC_CORNER=$(if $(filter ss,$*),slow,fast) LDC_VIEW_LIB=$< LDC_VIEW_SDC=$(VIEWS_SDC) \
	  LDC_DEF=$(FINAL_DEF) LDC_SPEF=$(ECO_DIR)/6_final.spef LDC_REPORT=$@ $(OPENROAD) -exit -no_init \
	  -threads $(THREADS) flow/compare_views.tcl > $(@:.rpt=.log) 2>&1 || (tail -20 $(@:.rpt=.log); exit 1)
	@cat $@

# A picture of the routed layout, routing layers only; LDC_IMAGE names the file.
LDC_IMAGE ?= $(BUILD)/$(TOP)_layout.png
picture: eco
	LDC_GDS=$(FINAL_GDS) LDC_LAYER_PROPS=$(PLATFORM_DIR)/KLayout/asap7.lyp LDC_IMAGE=$(LDC_IMAGE) \
	  python3 flow/layout_image.py

# A picture of the placement: standard cells coloured by unit and the SRAMs by role, without power
# grid or routing. LDC_FLOORPLAN_IMAGE names the file.
LDC_FLOORPLAN_IMAGE ?= $(BUILD)/$(TOP)_floorplan.png
FLOORPLAN_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SPARE_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
floorplan-picture: eco
	LDC_DEF=$(FINAL_DEF) LDC_LEFS="$(FLOORPLAN_LEFS)" LDC_IMAGE=$(LDC_FLOORPLAN_IMAGE) \
	  python3 flow/floorplan_image.py

views: place
	$(MAKE) --no-print-directory $(PLACED_DEF) $(REPORTS)/place_congestion.rpt

# The CI flow: synthesis to detailed placement, then its checks, the equivalence proof and the early
# sign-off run on the placed layout.
flow-ci: views
	$(MAKE) --no-print-directory check-constraints check-floorplan
	$(MAKE) --no-print-directory equivalence-jobs
	$(MAKE) --no-print-directory early

# CHECKS
# OpenSTA leaves registers behind a clock gate held open untimed, which is every gated register in
# shift, so the shift mode is left to the early sign-off run.
check-constraints:
	LDC_MODE=flow LDC_DEF=$(PLACED_DEF) $(OPENROAD) -exit -no_init scripts/check_constraints.tcl
	LDC_MODE=func LDC_DEF=$(PLACED_DEF) $(OPENROAD) -exit -no_init scripts/check_constraints.tcl

check-floorplan:
	LDC_DEF=$(PLACED_DEF) LDC_RESULTS=$(RESULTS) LDC_FLOW_SETTINGS="$(FLOW_SETTINGS)" $(OPENROAD) -exit -no_init \
	  scripts/check_floorplan.tcl

# A copy of the placed layout with one macro turned, one pin moved to another edge and one pin on another layer
# must fail.
check-floorplan-selftest:
	python3 scripts/break_floorplan.py $(PLACED_DEF) $(BUILD)/broken_placed.def
	! LDC_DEF=$(BUILD)/broken_placed.def LDC_RESULTS=$(RESULTS) LDC_FLOW_SETTINGS="$(FLOW_SETTINGS)" $(OPENROAD) \
	  -exit -no_init scripts/check_floorplan.tcl

# A static drop estimate on the placed layout, outside CI.
ir-estimate: place
	$(MAKE) --no-print-directory $(REPORTS)/ir_estimate.rpt

early:
	signoff run $(EARLY_CONFIG) --early $(PLACED_DEF)

# SIGN-OFF
# Three configurations, each in its own folder and side by side: the slot layout at 1.2 GHz
# (signoff/ldc_1200.toml) and at 1.0 GHz (signoff/ldc.toml), and the compact derivative's layout at 1.0 GHz
# (signoff/ldc_compact.toml). The project's own scripts and the comparison of the timing views with flat timing
# follow, on both layouts. SIGNOFF_ARGS=--record renews runs/signoff.csv. The slot layout's frozen check compares
# its interface with release 1.3's final layout, which start-1.3 rebuilds at its own commit; the derivative's
# compares its ports and pin order with the slot layout. SIGNOFF_CONFIGS and SIGNOFF_OUT judge a trial with other
# configurations or folders.
SIGNOFF_CONFIGS ?= signoff/$(TOP)_1200.toml signoff/$(TOP).toml signoff/$(TOP)_compact.toml
SIGNOFF_OUT ?= build/signoff
# Each configuration's run holds about 7 GB and each of its tool jobs up to 1.7 GB, so three side by side at 5 jobs
# each ran a 47 GB machine out of memory (a first attempt at R17, with DRC draws beside it); at 2 jobs each they
# take about 31 GB.
SIGNOFF_THREADS ?= 2
SCRIPT_VARS ?=
signoff_name = $(basename $(notdir $(1)))

.PHONY: compact-eco
compact-eco:
	$(MAKE) --no-print-directory LAYOUT=compact BUILD=build/compact eco

signoff: eco start-1.3 compact-eco
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(foreach config,$(SIGNOFF_CONFIGS),(signoff run $(config) -j $(SIGNOFF_THREADS) \
	  --out $(SIGNOFF_OUT)/$(call signoff_name,$(config)) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/$(call signoff_name,$(config)).log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/$(call signoff_name,$(config)).status) & ) wait; \
	$(foreach config,$(SIGNOFF_CONFIGS),tail -1 $(SIGNOFF_OUT)/$(call signoff_name,$(config)).log; \
	  test "$$(cat $(SIGNOFF_OUT)/$(call signoff_name,$(config)).status)" = 0 || status=1; ) \
	$(MAKE) --no-print-directory signoff-scripts SCRIPT_VARS="SIGNOFF_DIR_1200=$(SIGNOFF_OUT)/$(TOP)_1200 \
	  SIGNOFF_DIR_1000=$(SIGNOFF_OUT)/$(TOP) $(SCRIPT_VARS)" || status=1; \
	$(MAKE) --no-print-directory LAYOUT=compact BUILD=build/compact signoff-scripts \
	  SCRIPT_VARS="SIGNOFF_DIR_1000=$(SIGNOFF_OUT)/$(TOP)_compact $(SCRIPT_VARS)" || status=1; \
	$(MAKE) --no-print-directory view-compare || status=1; \
	$(MAKE) --no-print-directory LAYOUT=compact BUILD=build/compact view-compare || status=1; exit $$status

# The project's own sign-off scripts: scan shift, four-state reset, SLVT share, the M7 reservation
# and the pin order, on the final layout and its hand-off views. Each runs even when another fails.
signoff-scripts: handoff
	$(MAKE) --no-print-directory -k -f scripts/signoff.mk FLOW=$(BUILD) STAGE=final FLOW_SETTINGS="$(FLOW_SETTINGS)" \
	  WORK=$(BUILD)/scripts GRADES="$(HANDOFF_GRADES)" $(SCRIPT_VARS) checks

# POWER
# The breakdown of sign-off's power check by unit, cell class, threshold voltage and clock gate, from
# the output folder of a sign-off run (POWER_SIGNOFF) and the final DEF.
POWER_SIGNOFF ?= build/signoff/$(TOP)_1200
POWER_REPORT = $(BUILD)/power/$(TOP)_power.rst
.PHONY: power-report stream-window stream-power
power-report:
	@mkdir -p $(BUILD)/power
	python3 scripts/power_report.py --signoff $(POWER_SIGNOFF) --def $(FINAL_DEF) --out $(POWER_REPORT) \
	  --tsv-prefix $(BUILD)/power/$(TOP)_ $(FLOORPLAN_LEFS) > $(BUILD)/power/power_report.log
	@cat $(POWER_REPORT)

# The streaming interval of the workload run, from its first raw beat to its last RGB beat, is found in
# simulation of the RTL by a probe bound into the block. Its times hold for the netlist too, which is
# proved equal to the RTL. The sign-off power check then runs on that interval alone.
STREAM = $(BUILD)/stream
STREAM_SIM = $(STREAM)/obj/stream
STREAM_OUT ?= build/signoff/$(TOP)_stream
STREAM_FILES = $(BASE_RTL_FILES) $(sort $(wildcard sim/*.sv)) tb/ldc_tb.sv scripts/stream_window.sv

$(STREAM_SIM): $(STREAM_FILES)
	@mkdir -p $(STREAM)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j $(THREADS) --top-module ldc_tb \
	  -Mdir $(STREAM)/obj -o stream $(STREAM_FILES) > $(STREAM)/build.log 2>&1 || (tail -20 $(STREAM)/build.log; exit 1)

$(STREAM)/window.txt: $(STREAM_SIM)
	$(STREAM_SIM) +test=workload > $(STREAM)/workload.log 2>&1
	grep -q "^BENCH PASS" $(STREAM)/workload.log
	grep "^STREAM WINDOW" $(STREAM)/workload.log > $@

$(STREAM)/$(TOP)_stream.toml: $(STREAM)/window.txt
	printf 'include = "signoff/$(TOP).toml"\nname = "$(TOP)_stream"\n\n[power]\n' > $@
	awk '{ print "from_ns = " $$4; print "to_ns = " $$6 }' $< >> $@
	signoff validate $@

stream-window: $(STREAM)/$(TOP)_stream.toml
	@cat $(STREAM)/window.txt

stream-power: eco $(STREAM)/$(TOP)_stream.toml
	signoff run $(STREAM)/$(TOP)_stream.toml --only power -D flow=$(BUILD) -j $(THREADS) --out $(STREAM_OUT)

# SIGN-OFF BY PATH CLASS
# Sign-off's worst setup path at SS in each of the timing study's path classes, from a sign-off run's folder
# (CLASS_SIGNOFF) and the final DEF.
CLASS_SIGNOFF ?= build/signoff/$(TOP)_1200
.PHONY: signoff-classes
signoff-classes:
	python3 scripts/signoff_classes.py --sta $(CLASS_SIGNOFF)/timing/func/SS/sta.tsv --def $(FINAL_DEF)

# HOLD SURPLUS
# The hold cells of the final layout that could go with FF hold still at the block's 6 ps, on the extraction
# of a sign-off run (HOLD_SIGNOFF). The layout is only read.
HOLD_SIGNOFF ?= build/signoff/$(TOP)_1200
HOLD_DIR = $(BUILD)/hold
.PHONY: hold-surplus
hold-surplus:
	@mkdir -p $(HOLD_DIR)
	LDC_ODB=$(ECO_DIR)/6_final.odb LDC_DEF=$(FINAL_DEF) LDC_SPEF=$(HOLD_SIGNOFF)/parasitics/FF.spef \
	  LDC_SDC=constraints/func.sdc LDC_HOLD_MARGIN=6 LDC_REPORT=$(HOLD_DIR)/hold_surplus.rpt \
	  LDC_LIST=$(HOLD_DIR)/hold_surplus.tsv $(OPENROAD) -exit -no_init -threads 4 scripts/hold_surplus.tcl \
	  > $(HOLD_DIR)/hold_surplus.log 2>&1; status=$$?; cat $(HOLD_DIR)/hold_surplus.rpt; exit $$status

# DRC WINDOWS
# The die windows that sign-off's DRC draws have seen together, from the output folders of runs with a drc
# check (DRC_RUNS) and the layout's final DEF. The self-test counts the first folder on a grid of 12 um
# windows, where some clip's vias cannot fit its window, and must fail.
DRC_RUNS ?=
DRC_WINDOWS = $(PYTHON_EXE) scripts/drc_windows.py --def $(FINAL_DEF) --lef-dir $(PLATFORM_DIR)/lef
.PHONY: drc-windows drc-windows-selftest
drc-windows:
	$(DRC_WINDOWS) $(DRC_RUNS)

drc-windows-selftest:
	! $(DRC_WINDOWS) --window-um 12 $(firstword $(DRC_RUNS))

# DIGESTS
# The final DEF and GDS by content. A rebuild of a release is compared with the digests that its run
# record holds: make digests RELEASE_DIGESTS=runs/FILE.
digests: eco
	cd $(BUILD) && sha256sum $(TOP)_final.def $(TOP)_final.gds > digests.txt
	@cat $(BUILD)/digests.txt
	@if [ -n "$(RELEASE_DIGESTS)" ]; then diff $(RELEASE_DIGESTS) $(BUILD)/digests.txt && \
	  echo "the rebuild gives the release's digests"; fi

clean:
	rm -rf $(BUILD)

# VERIFICATION
bench:
	$(MAKE) -C tb

vectors:
	$(MAKE) -C tb vectors

# The core's recovery after a core reset, at the ports: sixteen core resets against the recovery window of the
# interface specification (section Resets), in the simulator; a few seconds.
recovery:
	SIMULATOR="$(SIMULATOR)" scripts/recovery_sim rtl build/recovery

# Each bug of tb/probes.tsv is planted in a copy of the RTL, and the run named beside it must fail.
# PROBE_ARGS=--cases DIR --expect pass shows that earlier vectors miss them.
PROBE_ARGS ?=
bench-probes:
	python3 scripts/bench_probes.py --build $(BUILD)/probes --jobs 2 --jobs-per-build 4 $(PROBE_ARGS)

# The workload's stripes over the frame's top and bottom 256 rows and its whole height, on a copy of the bench with
# larger case arrays (block specification, section Throughput); STRIPE_ENTRIES=N runs a copy of the RTL at another
# entry count. About two minutes; outside CI.
STRIPE_ENTRIES ?=
stripe-rate:
	python3 scripts/stripe_rate.py $(if $(STRIPE_ENTRIES),--entries $(STRIPE_ENTRIES)) \
	  $(BUILD)/stripe_rate$(if $(STRIPE_ENTRIES),_$(STRIPE_ENTRIES))

# The Murphi models take about twelve minutes, so they stay outside CI.
model:
	scripts/run_murphi.sh

# LANDING CHECKS
# The README's test command: the bench with its coverage and mutants under sign-off, and for each layout the flow
# through placement with its checks, the equivalence proof and the early sign-off run, all three side by side,
# each into its own log; then the model's vectors, and the recovery test with sign-off's faults check, which plants
# each fault of tests/faults in a copy and sees the test fail. Each stage prints its time.
CI_LOGS = build/ci
ci_stage = start=$$(date +%s); $(1) > $(CI_LOGS)/$(2).log 2>&1; status=$$?; \
  echo "ci stage $(2): $$(( $$(date +%s) - start )) s, exit $$status"; \
  if [ $$status -ne 0 ]; then tail -40 $(CI_LOGS)/$(2).log; fi; exit $$status
.PHONY: ci-bench ci-flow-base ci-flow-compact ci-vectors ci-recovery
ci-bench:
	@$(call ci_stage,signoff run signoff/$(TOP).toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
	  -j $(THREADS) --out build/signoff/ci,bench)
ci-flow-base:
	@$(call ci_stage,$(MAKE) -j1 --no-print-directory LAYOUT=base BUILD=build/flow flow-ci,flow-base)
ci-flow-compact:
	@$(call ci_stage,$(MAKE) -j1 --no-print-directory LAYOUT=compact BUILD=build/compact flow-ci,flow-compact)
ci-vectors:
	@$(call ci_stage,$(MAKE) --no-print-directory vectors,vectors)
ci-recovery:
	@$(call ci_stage,{ $(MAKE) --no-print-directory recovery && \
	  signoff run signoff/$(TOP).toml --only faults --out build/signoff/ci-faults; },recovery)

ci:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j 3 ci-bench ci-flow-base ci-flow-compact; status=$$?; \
	  $(MAKE) --no-print-directory ci-vectors || status=1; \
	  $(MAKE) --no-print-directory ci-recovery || status=1; \
	  echo "ci: $$(( $$(date +%s) - start )) s in all"; exit $$status
	@echo "ci: 5 passed, 0 failed"
