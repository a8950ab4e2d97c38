ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build/tb

# Each run is named by its plusargs joined with commas; the same list stands in design.json.
RUNS = test=workload \
  test=backpressure,seed=3 \
  test=widths,range_error \
  test=configs \
  test=tallmesh \
  test=window \
  test=conflicts,seed=5,victim_in_flight \
  test=meshwrite \
  test=core_reset,seed=2 \
  test=ring_reset,seed=4 \
  test=framing \
  test=reset_handover

FILES := $(ROOT)/rtl/ldc_pkg.sv $(filter-out %/ldc_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv))) \
  $(sort $(wildcard $(ROOT)/sim/*.sv)) $(sort $(wildcard $(ROOT)/tb/*.sv))

VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4 --top-module ldc_tb

# The simulator's command comes from the tool recipes, which alone may name it
SIMULATOR ?= $(shell sed -n 's/^SIMULATOR ?= *//p' $(ROOT)/tools/tools.mk 2>/dev/null)

.PHONY: all verilator simulator vectors clean

all: verilator

$(BUILD)/verilator/ldc_tb: $(FILES)
	@mkdir -p $(BUILD)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/verilator -o ldc_tb $(FILES) > $(BUILD)/verilator.log 2>&1 \
	  || (grep -m 20 "%Error" $(BUILD)/verilator.log; exit 1)

verilator: $(BUILD)/verilator/ldc_tb
	@cd $(ROOT) && RUNS="$(RUNS)" sh tb/run.sh $(BUILD)/logs/verilator $(BUILD)/verilator/ldc_tb

simulator:
	@test -n "$(SIMULATOR)" || (echo "SIMULATOR is not set: give the simulator's command"; exit 1)
	@cd $(ROOT) && RUNS="$(RUNS)" sh tb/run.sh $(BUILD)/logs/simulator $(SIMULATOR) $(FILES) --top ldc_tb

vectors:
	@cd $(ROOT) && sh scripts/check_vectors.sh

clean:
	rm -rf $(BUILD)
