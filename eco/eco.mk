# RELEASE 1.2
# A metal-only change on the layout of release 1.1. The committed RTL, tests and flow stay those of 1.1,
# so that the flow rebuilds its layout; the change to RTL, model and tests is a patch that is applied to a
# copy, and the metal ECO puts the patch's logic on the spare cells of the 1.1 layout.
BASE_BUILD = build/flow
BASE_DIGESTS = runs/r11_digests.txt
R12 = build/flow-1.2
R12_SRC = $(R12)/src
R12_PATCH = eco/output_range_error.patch
R12_RTL = $(patsubst rtl/%,$(R12_SRC)/rtl/%,$(BASE_RTL_FILES))
R12_COPY = rtl tb model tests sim design.json scripts/check_vectors.sh
R12_ECO_DIR = $(R12)/results/asap7/$(TOP)/eco
R12_PATCH_DIR = $(R12)/patch
R12_NEW_REGISTER = u_ring_node.sticky[5]
SPARE_TYPES = INVx2 NAND2x2 NOR2x2 AOI21x1 OAI21x1 XOR2x2 BUFx4
SPARE_REACH_UM = 35
SPARE_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CONE_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: eco-source eco-base metal-eco release-1.2 signoff-1.2 spin-1.2 handoff-1.2 signoff-scripts-1.2 \
  eco-reports-1.2 pictures-1.2 digests-1.2

# PATCHED SOURCES
# The copy is made again whenever the patch or a copied file changes in content.
$(R12)/source.sha: FORCE
	@mkdir -p $(@D)
	@(sha256sum $(R12_PATCH); find $(R12_COPY) -type f | sort | xargs sha256sum) > $@.new
	@cmp -s $@.new $@ && rm $@.new || (mv $@.new $@; rm -rf $(R12_SRC))

$(R12_SRC)/design.json: $(R12)/source.sha
	rm -rf $(R12_SRC) && mkdir -p $(R12_SRC)
	cp -r --parents $(R12_COPY) $(R12_SRC)/
	patch -d $(R12_SRC) -p1 --no-backup-if-mismatch < $(R12_PATCH)

$(R12)/design.json: $(R12_SRC)/design.json eco/design_json.py
	python3 eco/design_json.py --source $(R12_SRC) $< $@

eco-source: $(R12)/design.json

# BASE LAYOUT
# The 1.1 layout is built by the flow and must match the release's digests before any edit.
eco-base:
	$(MAKE) --no-print-directory BUILD=$(BASE_BUILD) METAL_ECO= RTL_FILES="$(BASE_RTL_FILES)" digests \
	  RELEASE_DIGESTS=$(BASE_DIGESTS)

# PATCH
# The new register's fan-in cone is cut out of the new RTL's synthesis, joined to the read path of its
# STATUS bit and mapped onto the types of the spare groups.
$(R12_PATCH_DIR)/cone.v: $(R12)/synth/ldc.v eco/derive_patch.py
	@mkdir -p $(@D)
	python3 eco/derive_patch.py --netlist $< $(addprefix --liberty ,$(CONE_LIBS)) \
	  --register $(R12_NEW_REGISTER) --verilog $@ --sources $(R12_PATCH_DIR)/sources.tsv

$(R12_PATCH_DIR)/patch_mapped.v: $(R12_PATCH_DIR)/cone.v eco/patch.sv tools/eco_map.tcl
	$(ECO_MAP)

$(R12_PATCH_DIR)/edits.tsv: $(R12_PATCH_DIR)/patch_mapped.v eco/patch_ports.tsv eco/choose_spares.py \
  $(BASE_BUILD)/ldc_final.def
	python3 eco/choose_spares.py --def $(BASE_BUILD)/ldc_final.def --patch $< \
	  --sources $(R12_PATCH_DIR)/sources.tsv --sources eco/patch_ports.tsv --new-register $(R12_NEW_REGISTER) \
	  --chains $(BASE_BUILD)/results/asap7/$(TOP)/base/scan_chains.txt --max-distance $(SPARE_REACH_UM) \
	  --out $(R12_PATCH_DIR)/spares_used.tsv --edits $@ $(SPARE_LEFS) | tee $(R12_PATCH_DIR)/choose.log

# METAL ECO
# Only connections and wires change. The database is written where the flow's GDS and view rules of a
# metal-only build look for it, and made again only when the content of its inputs changes.
$(R12)/metal_eco.inputs.sha: $(R12_PATCH_DIR)/edits.tsv FORCE
	@sha256sum $(R12_PATCH_DIR)/edits.tsv eco/metal_eco.tcl flow/scan_trace.tcl $(BASE_BUILD)/ldc_final.def > $@.new
	@$(call restamp,$(R12_ECO_DIR)/6_final.odb)

$(R12_ECO_DIR)/6_final.odb: $(R12)/metal_eco.inputs.sha
	@mkdir -p $(@D)
	$(METAL_ECO_RUN)

# Reached through release-1.2, which sets the build folder and the new RTL.
metal-eco:
	$(MAKE) --no-print-directory eco-base
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(R12_ECO_DIR)/6_final.odb

# RELEASE 1.2 TARGETS
# The layout, its sign-off with the project's scripts, and the all-layer flow of the new RTL through
# global route, which is the start of the next full spin and not a release.
R12_MAKE = $(MAKE) --no-print-directory BUILD=$(R12) METAL_ECO=1 RTL_FILES="$(R12_RTL)" SIGNOFF_CONFIG=signoff/$(TOP)_eco.toml \
  SIGNOFF_OUT=build/signoff/$(TOP)_eco SCRIPT_VARS="SCAN_RECORD=$(R12_ECO_DIR) RTL_DIR=$(R12_SRC)/rtl"

release-1.2:
	$(R12_MAKE) eco

signoff-1.2:
	$(R12_MAKE) signoff-layout; status=$$?; $(MAKE) --no-print-directory eco-reports-1.2 || status=1; exit $$status

spin-1.2: eco-source
	$(MAKE) --no-print-directory BUILD=build/spin-1.2 METAL_ECO= RTL_FILES="$(R12_RTL)" global-route

# ECO REPORTS
# The masks that changed, from the start and final GDS; the nets that the router moved beyond those the ECO
# touched; and every register on the clock leaf that took the new flop, in both modes at both corners, from
# the ECO's own extraction.
R12_REPORTS = $(R12)/reports
R12_LEAF = $$(sed -n 's/^\# clock leaf \([^,]*\),.*/\1/p' $(R12_PATCH_DIR)/spares_used.tsv)
eco-reports-1.2: release-1.2
	@mkdir -p $(R12_REPORTS)
	python3 eco/mask_diff.py --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --report $(R12_REPORTS)/mask_diff.tsv \
	  $(BASE_BUILD)/ldc_final.gds $(R12)/ldc_final.gds > $(R12_REPORTS)/mask_diff.txt
	@cat $(R12_REPORTS)/mask_diff.txt
	python3 eco/rerouted_nets.py --touched $(R12_ECO_DIR)/touched_nets.txt $(BASE_BUILD)/ldc_final.def \
	  $(R12)/ldc_final.def > $(R12_REPORTS)/rerouted_nets.txt
	@head -1 $(R12_REPORTS)/rerouted_nets.txt
	@for mode in func shift; do for corner in slow fast; do \
	  LDC_CORNER=$$corner LDC_DEF=$(R12)/ldc_final.def LDC_SPEF=$(R12_ECO_DIR)/6_final.spef \
	  LDC_SDC=constraints/$$mode.sdc LDC_LEAF=$(R12_LEAF) LDC_REPORT=$(R12_REPORTS)/leaf_$${mode}_$$corner.tsv \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) eco/leaf_timing.tcl > $(R12_REPORTS)/leaf_$${mode}_$$corner.log 2>&1; \
	  status=$$?; grep "^LEAF TIMING" $(R12_REPORTS)/leaf_$${mode}_$$corner.log || status=1; \
	  test $$status -eq 0 || exit 1; done; done

handoff-1.2:
	$(R12_MAKE) handoff

signoff-scripts-1.2:
	$(R12_MAKE) signoff-scripts

pictures-1.2:
	$(R12_MAKE) floorplan-picture LDC_FLOORPLAN_IMAGE=$(R12)/ldc_floorplan.png
	$(R12_MAKE) picture LDC_IMAGE=$(R12)/ldc_layout.png

# The 1.2 DEF and GDS by content; with RELEASE_DIGESTS=FILE, compared with the release's.
digests-1.2:
	$(R12_MAKE) digests
