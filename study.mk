# SPEED STUDY
# The RTL at another core clock, in two runs of the flow, each in its own build folder: run A with the
# flow's settings, run B with repair free to swap to SLVT. The functional constraints take the study's
# period, and each stage's paths are then reported by class. make study-classes reports a build folder's
# own stages the same way (BUILD=folder).
STUDY_PERIOD ?= 833
STUDY_NAME ?= study
STUDY_TARGET ?= eco
STUDY_RUNS ?= a b
STUDY_SETTINGS_a =
STUDY_SETTINGS_b = $(STUDY_SLVT_FREE)

.PHONY: speed-study study-run study-classes

speed-study:
	$(foreach run,$(STUDY_RUNS),$(MAKE) --no-print-directory BUILD=build/$(STUDY_NAME)-$(run) \
	  LDC_CLK_PERIOD=$(STUDY_PERIOD) $(STUDY_SETTINGS_$(run)) study-run || exit 1;)
	@$(foreach run,$(STUDY_RUNS),echo "== run $(run)"; cat build/$(STUDY_NAME)-$(run)/study/summary.txt;)

study-run:
	$(MAKE) --no-print-directory $(STUDY_TARGET)
	$(MAKE) --no-print-directory study-classes

# CLASS REPORTS
# Each stage writes a table of its cells, which the next stage counts its resized cells against, so the
# stages run in order. The final stage is the ECO's, on its own extraction.
STUDY_OUT = $(BUILD)/study
STUDY_LOGS = $(BUILD)/logs/asap7/$(TOP)/base
STUDY_STAGES_cts = 3_place 4_cts
STUDY_STAGES_global-route = 3_place 4_cts 5_1_grt
STUDY_STAGES_eco = 3_place 4_cts 5_1_grt
study_classes = rm -f $(STUDY_OUT)/classes_$(1).rpt && \
  $(ORFS) $(3) run RUN_SCRIPT=$(CURDIR)/scripts/speed_classes.tcl RUN_LOG_NAME_STEM=speed_classes_$(1) \
  LDC_STUDY_STAGE=$(1) LDC_STUDY_REPORT=$(CURDIR)/$(STUDY_OUT)/classes_$(1).rpt \
  LDC_STUDY_PATHS=$(CURDIR)/$(STUDY_OUT)/paths_$(1).rpt LDC_STUDY_TABLE=$(CURDIR)/$(STUDY_OUT)/cells_$(1).tsv \
  LDC_STUDY_PREVIOUS=$(if $(2),$(CURDIR)/$(STUDY_OUT)/cells_$(2).tsv) > $(STUDY_OUT)/classes_$(1).log 2>&1; \
  test -s $(STUDY_OUT)/classes_$(1).rpt || (tail -20 $(STUDY_OUT)/classes_$(1).log; exit 1)

study-classes:
	@mkdir -p $(STUDY_OUT)
	$(call study_classes,3_place)
	$(call study_classes,4_cts,3_place)
	$(if $(filter 5_1_grt,$(STUDY_STAGES_$(STUDY_TARGET))),$(call study_classes,5_1_grt,4_cts))
	$(if $(filter eco,$(STUDY_TARGET)),$(call study_classes,6_final,5_1_grt,FLOW_VARIANT=eco))
	$(foreach stage,$(filter 4_cts 5_1_grt,$(STUDY_STAGES_$(STUDY_TARGET))),\
	  grep -h -E "RSZ-00(32|40|46|51|59|94)" $(STUDY_LOGS)/$(subst 4_cts,4_1_cts,$(stage)).log \
	  > $(STUDY_OUT)/repair_$(stage).txt &&) true
	grep -E "^(stage|cells|setup at SS:|hold at)" $(STUDY_OUT)/classes_*.rpt > $(STUDY_OUT)/summary.txt
