# Scanout assembler testbench: build once with Verilator, then run every test

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(ROOT)/build/tb/sim
RTL_DIR ?= $(ROOT)
CASES ?= tests/cases
PERIOD_NS ?= 0.7407
LANES ?= 2

BENCH := $(addprefix $(ROOT)/tb/,scanout_tb_pkg.sv die_agent_pkg.sv display_agent_pkg.sv scanout_assembler_tb.sv)
RTL := $(wildcard $(RTL_DIR)/rtl/*.sv) $(wildcard $(RTL_DIR)/macros/*.sv)
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BINARY := $(BUILD)/Vscanout_assembler_tb

# Runs, as plusargs with commas for spaces
RUNS := test=workload test=stress,seed=1 test=repeat test=core_reset test=pixel_reset test=status \
        test=reset_inflight test=fence_reposts test=map_move test=release_lost test=pixel_reset_deadline \
        test=first_flip

.PHONY: all build run
all: run

build: $(BINARY)

$(BINARY): $(BENCH) $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -O1 -j 4 -Wno-fatal --timescale 1ns/10fs --top-module scanout_assembler_tb \
	  -Mdir $(BUILD) -v $(CELLS) $(BENCH) $(RTL) > $(BUILD)/build.log 2>&1 \
	  || { grep -E '%Error' $(BUILD)/build.log; exit 1; }

# Each run passes when its last line is BENCH PASS
run: $(BINARY)
	@cd $(ROOT) && failed=0; for run in $(RUNS); do \
	  log=$(BUILD)/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(BINARY) $$(echo +$$run | sed 's/,/ +/g') +lanes=$(LANES) +cases=$(CASES) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-22s %6.2f s  %s\n' $$run $$seconds "$$verdict"; \
	  grep -q 'BENCH FAIL' $$log && failed=1; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
