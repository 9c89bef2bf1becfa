# Decoder lane unit test: lane 1 of 4 and lane 4 of 5

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/lane_test
RTL ?= $(ROOT)/rtl
CASES ?= $(ROOT)/tests/cases
SEED ?= 1
VERILATOR ?= verilator

# Kit cell models are read in place, for the clock gate cell
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

CONFIGURATIONS := lane1_of4 lane4_of5
lane1_of4_PARAMETERS := -GLANE=1 -GLANES=4
lane4_of5_PARAMETERS := -GLANE=4 -GLANES=5

VERILATOR_FLAGS := --binary --timing --top-module tb_lane --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	-j 4 --assert -y $(RTL)

.PHONY: all run clean $(CONFIGURATIONS)

all: run

run: $(CONFIGURATIONS)
	@cat $(foreach c,$(CONFIGURATIONS),$(BUILD)/$(c)/result) | \
	  awk '{ passed += $$1; failed += $$3 } END { printf "%d passed, %d failed\n", passed, failed; exit failed != 0 }'

$(CONFIGURATIONS): %: $(BUILD)/%/Vtb_lane
	@echo "== $* (seed $(SEED))"
	@sh $(ROOT)/tests/lane/run.sh $* $(BUILD)/$*/Vtb_lane $(BUILD)/$*/run.log $(BUILD)/$*/result +cases=$(CASES) +seed=$(SEED)

# A missing RTL file or kit model stops the build, and so the run fails
$(BUILD)/%/Vtb_lane: $(ROOT)/tests/lane/tb_lane.sv $(wildcard $(RTL)/*.sv)
	@test -f $(RTL)/decoder_lane.sv || { echo "FAIL: $(RTL)/decoder_lane.sv not found"; exit 1; }
	@test -f $(CELL_MODELS) || { echo "FAIL: kit cell models not found, FLOW_HOME is '$(FLOW_HOME)'"; exit 1; }
	@mkdir -p $(BUILD)/$*
	$(VERILATOR) $(VERILATOR_FLAGS) $($*_PARAMETERS) --Mdir $(BUILD)/$* -o Vtb_lane \
	  $(RTL)/decoder_lane.sv -v $(CELL_MODELS) $(ROOT)/tests/lane/tb_lane.sv > $(BUILD)/$*/build.log 2>&1 || \
	  { cat $(BUILD)/$*/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
