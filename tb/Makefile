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
RUNS := test=workload test=stress,seed=1 test=repeat test=core_reset test=pixel_reset test=status+lock_edge \
        test=reset_inflight test=fence_reposts test=map_move test=release_lost test=pixel_reset_deadline \
        test=first_flip test=lock_edge test=core_reset_fifo test=reset_outputs test=grid_reset

.PHONY: all build run lock-edge-fault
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

# The lock_edge run, and the status run that ends with it, on a copy of the RTL whose completion
# check ignores the band's writable bit in one lane, lane 0 and then lane 1. A tile of that lane
# whose 16th pair comes in the lock cycle or the one after is then not counted as dropped, and
# each run must fail on dropped_tiles in its lock_edge part.
FAULT := $(dir $(BUILD))lock_edge_fault
FAULT_TERM := band_writable\[lane_tile_buffer\[i\]\]
FAULT_TESTS := lock_edge status+lock_edge

lock-edge-fault: lock-edge-fault-0 lock-edge-fault-1

lock-edge-fault-%:
	rm -rf $(FAULT)$*
	mkdir -p $(FAULT)$*
	cp -r $(RTL_DIR)/rtl $(RTL_DIR)/macros $(FAULT)$*/
	sed -i 's/&& $(FAULT_TERM)$$/\&\& (\0 || i == $*)/; s/(&& /(/' $(FAULT)$*/rtl/fence_ctrl.sv
	test "$$(diff $(RTL_DIR)/rtl/fence_ctrl.sv $(FAULT)$*/rtl/fence_ctrl.sv | grep -c '^>')" = 1
	diff $(RTL_DIR)/rtl/fence_ctrl.sv $(FAULT)$*/rtl/fence_ctrl.sv | grep '^>'
	$(MAKE) build BUILD=$(FAULT)$*/sim RTL_DIR=$(FAULT)$*
	@cd $(ROOT) && for tests in $(FAULT_TESTS); do \
	  log=$(FAULT)$*/$$tests.log; \
	  $(FAULT)$*/sim/Vscanout_assembler_tb +test=$$tests +lanes=$(LANES) +cases=$(CASES) \
	    +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  echo "+test=$$tests, lane $* faulty:"; \
	  grep -E '^test |edge tiles|BENCH' $$log; \
	  if grep -q '^BENCH PASS' $$log; then exit 1; fi; \
	  sed -n '/^test lock_edge,/,$$p' $$log | grep -q '^BENCH FAIL die 0: status register 2 reads' || exit 1; \
	done
