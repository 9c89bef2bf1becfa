# Own checks of the netlist and the layout, with poppy and laypnr

CHECKS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(CHECKS_MAKEFILE)))))
CHECKS_ENGINE ?= $(shell command -v laypnr)
CHECKS_PYTHON ?= python3
CHECKS_SIMULATOR ?= $(CHECKS_ROOT)/tools/simulate.sh
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/pnr/results/asap7/scanout_assembler/base

# The placed design stands in until the routed one (6_final) exists.
CHECKS_STAGE ?= 3_place
CHECKS_ROUTED ?= $(CHECKS_RESULTS)/6_final.odb

# The flow's results are rewritten by every run, so the checks read a copy of one stage: its
# database, the netlist and DEF written from it, and the stitch's chain order.
CHECKS_COPY = $(CHECKS_ROOT)/build/checks_netlist
CHECKS_NETLIST ?= $(CHECKS_COPY)/$(CHECKS_STAGE).v
CHECKS_DEF ?= $(CHECKS_COPY)/$(CHECKS_STAGE).def
CHECKS_ORDER ?= $(CHECKS_COPY)/$(CHECKS_STAGE).scan_chains.txt
CHECKS_FAULTS = $(CHECKS_ROOT)/build/checks_faults
CHECKS_GCD = $(CHECKS_ROOT)/build/checks_gcd

.PHONY: checks checks-netlist scan-shift reset-check reset-check-rtl reset-check-netlist cell-mix \
	write-path clock-layers clock-layers-gcd checks-faults buffer-crossings

checks: scan-shift reset-check cell-mix write-path

checks-netlist: $(CHECKS_NETLIST)

# A copy stays in use while a flow run has removed the stage.
$(CHECKS_COPY)/$(CHECKS_STAGE).v: $(wildcard $(CHECKS_RESULTS)/$(CHECKS_STAGE).odb)
	@test -x "$(CHECKS_ENGINE)" || { echo "checks.mk: laypnr not found"; exit 1; }
	mkdir -p $(CHECKS_COPY)
	cp $(CHECKS_RESULTS)/$(CHECKS_STAGE).odb $(CHECKS_COPY)/
	cp $(CHECKS_RESULTS)/scan_chains.txt $(CHECKS_ORDER)
	STAGE_ODB=$(CHECKS_COPY)/$(CHECKS_STAGE).odb STAGE_NETLIST=$@.new STAGE_DEF=$(CHECKS_COPY)/$(CHECKS_STAGE).def \
		$(CHECKS_ENGINE) -no_init -exit $(CHECKS_ROOT)/scripts/write_netlist.tcl > $(CHECKS_COPY)/write_$(CHECKS_STAGE).log 2>&1
	mv $@.new $@

# Scan shift through every chain
scan-shift: $(CHECKS_NETLIST)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECKS_NETLIST) --order $(CHECKS_ORDER) \
		--out $(CHECKS_ROOT)/build/checks_scan/$(CHECKS_STAGE) --simulator "$(CHECKS_SIMULATOR)"

# Control outputs after reset, on the RTL and on the netlist
reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/reset_xcheck.py --rtl \
		--out $(CHECKS_ROOT)/build/checks_xcheck/rtl --simulator "$(CHECKS_SIMULATOR)"

reset-check-netlist: $(CHECKS_NETLIST)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/reset_xcheck.py --netlist $(CHECKS_NETLIST) \
		--out $(CHECKS_ROOT)/build/checks_xcheck/$(CHECKS_STAGE) --simulator "$(CHECKS_SIMULATOR)"

# Threshold mix and cell kinds
cell-mix: $(CHECKS_NETLIST)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/cell_mix.py $(CHECKS_DEF)

# Line buffer inputs traced back to the lane write port registers
write-path: $(CHECKS_NETLIST)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/write_path.py $(CHECKS_NETLIST)

# Layers of the clock trees' non-leaf nets, on the routed database
clock-layers:
	@test -x "$(CHECKS_ENGINE)" || { echo "checks.mk: laypnr not found"; exit 1; }
	@test -f $(CHECKS_ROUTED) || { echo "FAIL clock layers: no routed database $(CHECKS_ROUTED)"; exit 1; }
	mkdir -p $(CHECKS_ROOT)/build/checks_clock
	CLOCK_DB=$(CHECKS_ROUTED) CLOCK_REPORT=$(CHECKS_ROOT)/build/checks_clock/clock_layers.rpt \
		$(CHECKS_ENGINE) -no_init -exit $(CHECKS_ROOT)/scripts/clock_layers.tcl

# Report, not a check: routed nets across each receive buffer, its register column and the
# corridor under it, by layer, against the tracks there. It fails only on a missing or unrouted
# database.
buffer-crossings:
	@test -x "$(CHECKS_ENGINE)" || { echo "checks.mk: laypnr not found"; exit 1; }
	mkdir -p $(CHECKS_ROOT)/build/checks_crossings
	CROSS_DB=$(CHECKS_ROUTED) CROSS_REPORT=$(CHECKS_ROOT)/build/checks_crossings/buffer_crossings.rpt \
		$(CHECKS_ENGINE) -no_init -threads 1 -exit $(CHECKS_ROOT)/scripts/buffer_crossings.tcl
	cat $(CHECKS_ROOT)/build/checks_crossings/buffer_crossings.rpt

# The stock gcd example, routed once with the platform's clock layers and once with the clock
# above M5, as a failing and a passing case for the clock-layer report
CHECKS_GCD_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk OPENROAD_EXE=$(CHECKS_ENGINE) NUM_CORES=4

$(CHECKS_GCD)/stock/results/asap7/gcd/base/5_route.odb:
	mkdir -p $(CHECKS_GCD)/stock
	$(CHECKS_GCD_FLOW) WORK_HOME=$(CHECKS_GCD)/stock route > $(CHECKS_GCD)/stock.log 2>&1

$(CHECKS_GCD)/trunk/results/asap7/gcd/base/5_route.odb:
	mkdir -p $(CHECKS_GCD)/trunk
	$(CHECKS_GCD_FLOW) WORK_HOME=$(CHECKS_GCD)/trunk MIN_CLK_ROUTING_LAYER=M6 route > $(CHECKS_GCD)/trunk.log 2>&1

# $(1) name, $(2) a line that the run must print, $(3) command, $(4) 1 where the command must fail
define expect
	@mkdir -p $(CHECKS_FAULTS)
	@if $(3) > $(CHECKS_FAULTS)/$(1).log 2>&1; then status=0; else status=1; fi; \
	if [ $$status != $(4) ]; then \
		echo "FAIL $(1): exit $$status, last lines of $(CHECKS_FAULTS)/$(1).log:"; \
		tail -15 $(CHECKS_FAULTS)/$(1).log | sed 's/^/    /'; exit 1; \
	elif ! grep -q -e '$(2)' $(CHECKS_FAULTS)/$(1).log; then \
		echo "FAIL $(1): no line '$(2)' in $(CHECKS_FAULTS)/$(1).log"; exit 1; \
	else \
		echo "PASS $(1) (exit $$status)"; grep -m 3 -e '$(2)' $(CHECKS_FAULTS)/$(1).log | sed 's/^/    /'; \
	fi
endef

clock-layers-gcd: $(CHECKS_GCD)/stock/results/asap7/gcd/base/5_route.odb $(CHECKS_GCD)/trunk/results/asap7/gcd/base/5_route.odb
	$(call expect,clock_layers_gcd_stock,^FAIL clock layers: ,\
		env CLOCK_DB=$(CHECKS_GCD)/stock/results/asap7/gcd/base/5_route.odb CLOCK_PORTS=clk \
		$(CHECKS_ENGINE) -no_init -exit $(CHECKS_ROOT)/scripts/clock_layers.tcl,1)
	$(call expect,clock_layers_gcd_trunk,^PASS clock layers: ,\
		env CLOCK_DB=$(CHECKS_GCD)/trunk/results/asap7/gcd/base/5_route.odb CLOCK_PORTS=clk \
		$(CHECKS_ENGINE) -no_init -exit $(CHECKS_ROOT)/scripts/clock_layers.tcl,0)

# Every check on a copy of its input with a known fault; each must fail, and say why
CHECKS_FAULT = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/netlist_fault.py $(CHECKS_NETLIST)

checks-faults: $(CHECKS_NETLIST) clock-layers-gcd
	mkdir -p $(CHECKS_FAULTS)
	rm -f $(CHECKS_FAULTS)/missing.def
	$(CHECKS_FAULT) cut 5 -o $(CHECKS_FAULTS)/cut.v
	$(CHECKS_FAULT) swap 9 -o $(CHECKS_FAULTS)/swap.v
	$(CHECKS_FAULT) unreset die0_req_valid -o $(CHECKS_FAULTS)/unreset.v
	$(CHECKS_FAULT) undrive disp_valid -o $(CHECKS_FAULTS)/undrive.v
	$(CHECKS_FAULT) stage 'g_band[0].g_line[1].u_even.u_sram' --position 19 -o $(CHECKS_FAULTS)/stage.v
	head -c 2000000 $(CHECKS_DEF) > $(CHECKS_FAULTS)/cut_short.def
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(CHECKS_DEF) > $(CHECKS_FAULTS)/slvt.def
	$(call expect,scan_shift_cut,FAIL chain 5 core_clk ,\
		$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECKS_FAULTS)/cut.v --order $(CHECKS_ORDER) \
		--out $(CHECKS_FAULTS)/scan_cut --simulator "$(CHECKS_SIMULATOR)",1)
	$(call expect,scan_shift_swap,^FAIL chain 9: flop ,\
		$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECKS_FAULTS)/swap.v --order $(CHECKS_ORDER) \
		--out $(CHECKS_FAULTS)/scan_swap --simulator "$(CHECKS_SIMULATOR)",1)
	$(call expect,reset_check_unreset,FAIL die0_req_valid ,\
		$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/reset_xcheck.py --netlist $(CHECKS_FAULTS)/unreset.v \
		--out $(CHECKS_FAULTS)/reset_unreset --simulator "$(CHECKS_SIMULATOR)",1)
	$(call expect,reset_check_undrive,FAIL disp_valid ,\
		$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/reset_xcheck.py --netlist $(CHECKS_FAULTS)/undrive.v \
		--out $(CHECKS_FAULTS)/reset_undrive --simulator "$(CHECKS_SIMULATOR)",1)
	$(call expect,cell_mix_short,^FAIL cell mix: ,\
		$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/cell_mix.py $(CHECKS_FAULTS)/cut_short.def,1)
	$(call expect,cell_mix_slvt,^FAIL cell mix: SLVT ,\
		$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/cell_mix.py $(CHECKS_FAULTS)/slvt.def,1)
	$(call expect,cell_mix_missing,^FAIL cell mix: ,\
		$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/cell_mix.py $(CHECKS_FAULTS)/missing.def,1)
	$(call expect,write_path_stage,^FAIL write path: 1 of .*/wd_in.19. <- .* write_stage_flop,\
		$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/write_path.py $(CHECKS_FAULTS)/stage.v,1)

# Final layout: routed nets, supply connections and macros, read from the routed database
# (CHECKS_ROUTED) by laypnr. check_wiring is laypnr's own wiring check; it returns its fault count.
CHECKS_WIRING = check_wiring
CHECKS_MACROS ?= 20
CHECKS_SUPPLY = $(CHECKS_ROOT)/build/checks_supply

.PHONY: routed-nets supply-check macro-check layout-checks routed-nets-fault supply-check-fault \
	macro-check-fault clock-layers-fault layout-faults

layout-checks: routed-nets supply-check macro-check

layout-faults: routed-nets-fault supply-check-fault macro-check-fault clock-layers-fault

routed-nets:
	@test -x "$(CHECKS_ENGINE)" || { echo "checks.mk: laypnr not found"; exit 1; }
	ROUTED_DB=$(CHECKS_ROUTED) ROUTED_WIRING_CHECK="$(CHECKS_WIRING)" \
		$(CHECKS_ENGINE) -no_init -threads 4 -exit $(CHECKS_ROOT)/scripts/routed_nets.tcl

supply-check:
	@test -x "$(CHECKS_ENGINE)" || { echo "checks.mk: laypnr not found"; exit 1; }
	SUPPLY_DB=$(CHECKS_ROUTED) SUPPLY_WORK=$(CHECKS_SUPPLY) \
		$(CHECKS_ENGINE) -no_init -threads 4 -exit $(CHECKS_ROOT)/scripts/supply_check.tcl

macro-check:
	@test -x "$(CHECKS_ENGINE)" || { echo "checks.mk: laypnr not found"; exit 1; }
	MACRO_DB=$(CHECKS_ROUTED) MACRO_COUNT=$(CHECKS_MACROS) \
		$(CHECKS_ENGINE) -no_init -threads 4 -exit $(CHECKS_ROOT)/scripts/macro_check.tcl

# $(1) name of a run of expect, $(2) a further line that its log must hold
define expect_also
	@if grep -q -e '$(2)' $(CHECKS_FAULTS)/$(1).log; then \
		grep -m 1 -e '$(2)' $(CHECKS_FAULTS)/$(1).log | sed 's/^/    /'; \
	else \
		echo "FAIL $(1): no line '$(2)' in $(CHECKS_FAULTS)/$(1).log"; exit 1; \
	fi
endef

# A copy of the routed database with the faults of scripts/layout_fault.tcl for one check
# $(1) routing, supply, macros, clock or clock_layers
define layout_fault
	@test -f $(CHECKS_ROUTED) || { echo "FAIL $(1) fault: no routed database $(CHECKS_ROUTED)"; exit 1; }
	mkdir -p $(CHECKS_FAULTS)
	FAULT_DB=$(CHECKS_ROUTED) FAULT_OUT=$(CHECKS_FAULTS)/$(1).odb FAULT=$(1) \
		$(CHECKS_ENGINE) -no_init -exit $(CHECKS_ROOT)/scripts/layout_fault.tcl > $(CHECKS_FAULTS)/$(1)_fault.log 2>&1 \
		|| { tail -5 $(CHECKS_FAULTS)/$(1)_fault.log; exit 1; }
	grep -v -E '^(read|generated-by|\[INFO)' $(CHECKS_FAULTS)/$(1)_fault.log | sed 's/^/    /'
endef

routed-nets-fault:
	$(call layout_fault,routing)
	$(call expect,routed_nets_fault,^FAIL routed nets: 1 signal nets with pins have no wires,\
		env ROUTED_DB=$(CHECKS_FAULTS)/routing.odb ROUTED_WIRING_CHECK="$(CHECKS_WIRING)" \
		$(CHECKS_ENGINE) -no_init -threads 4 -exit $(CHECKS_ROOT)/scripts/routed_nets.tcl,1)
	$(call expect_also,routed_nets_fault,^FAIL routed nets: the router.s wiring check found [1-9])
	$(call expect,routed_nets_no_check,^FAIL routed nets: no wiring check given,\
		env ROUTED_DB=$(CHECKS_FAULTS)/routing.odb ROUTED_WIRING_CHECK= \
		$(CHECKS_ENGINE) -no_init -threads 4 -exit $(CHECKS_ROOT)/scripts/routed_nets.tcl,1)
	rm -f $(CHECKS_FAULTS)/routing.odb

supply-check-fault:
	$(call layout_fault,supply)
	$(call expect,supply_check_fault,^FAIL supply: 2 supply pins are not on their net: .*/VDD on no net.*/VSS on VDD,\
		env SUPPLY_DB=$(CHECKS_FAULTS)/supply.odb SUPPLY_WORK=$(CHECKS_FAULTS)/supply \
		$(CHECKS_ENGINE) -no_init -threads 4 -exit $(CHECKS_ROOT)/scripts/supply_check.tcl,1)
	$(call expect_also,supply_check_fault,^FAIL supply: .* lack.* a rail of each net)
	$(call expect_also,supply_check_fault,^FAIL supply: VDD does not reach these macros: g_port.0..u_die_port.u_receive_ram.u_sram)
	$(call expect_also,supply_check_fault,^FAIL supply: V[DS][DS] grid: .* unconnected instances)
	rm -f $(CHECKS_FAULTS)/supply.odb

macro-check-fault:
	$(call layout_fault,macros)
	$(call expect,macro_check_fault,^FAIL macros: g_band.0..g_line.0..u_even.u_sram is PLACED,\
		env MACRO_DB=$(CHECKS_FAULTS)/macros.odb MACRO_COUNT=$(CHECKS_MACROS) \
		$(CHECKS_ENGINE) -no_init -threads 4 -exit $(CHECKS_ROOT)/scripts/macro_check.tcl,1)
	$(call expect_also,macro_check_fault,^FAIL macros: g_port.0..u_die_port.u_receive_ram.u_sram .* leaves the core)
	$(call expect_also,macro_check_fault,^FAIL macros: g_port.1..u_die_port.u_receive_ram.u_sram orientation R90 is not allowed)
	$(call expect_also,macro_check_fault,^FAIL macros: g_port.2..u_die_port.u_receive_ram.u_sram has .* pins off their tracks)
	$(call expect_also,macro_check_fault,^FAIL macros: g_band.1..g_line.3..u_even.u_sram overlaps g_band.1..g_line.3..u_odd.u_sram)
	$(call expect_also,macro_check_fault,^FAIL macros: g_port.3..u_die_port.u_receive_ram.u_sram overlaps the blockage .242.892 130.950)
	$(call expect_also,macro_check_fault,^FAIL macros: g_port.3..u_die_port.u_receive_ram.u_sram overlaps the obstruction .* on M1)
	rm -f $(CHECKS_FAULTS)/macros.odb

# A non-leaf net of the core clock with 40 um on M4 and 12 um on M5 beyond its pins
clock-layers-fault:
	$(call layout_fault,clock_layers)
	$(call expect,clock_layers_detour,^FAIL clock layers: clknet_[^ ]* (core_clk) has 52.0 um off M6 and M7: M4 40.0 um. M5 12.0 um$$,\
		env CLOCK_DB=$(CHECKS_FAULTS)/clock_layers.odb \
		$(CHECKS_ENGINE) -no_init -exit $(CHECKS_ROOT)/scripts/clock_layers.tcl,1)
	$(call expect_also,clock_layers_detour,^Non-leaf nets with wire off M6 and M7 beyond pin access: 1$$)
	rm -f $(CHECKS_FAULTS)/clock_layers.odb

# Hand-off views: the abstract's pins against the final DEF, each timing view against the block's
# own timing from the netlist and parasitics of the views, and the stand-alone SDC files against
# sign-off's worst slacks. laypnr times, one corner a session (scripts/views_timing.tcl), and
# scripts/views_check.py compares. VIEWS_SIGNOFF is sign-off's report of the same layout.
VIEWS_DIR ?= $(CHECKS_ROOT)/build/views
VIEWS_DEF ?= $(CHECKS_RESULTS)/6_final.def
VIEWS_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/scanout_assembler/report.json
VIEWS_MODES ?= func shift
VIEWS_CORNERS ?= SS TT FF
VIEWS_WORK = $(CHECKS_ROOT)/build/checks_views
VIEWS_CHECK = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/views_check.py

# Each input of a gate timed on its own, as sign-off's timer and the views' writers do
VIEWS_TIMER ?= set_joint_inputs 0

# $(1) ports or slack, $(2) SDC, $(3) corner, $(4) table written
define views_timing
	VIEW_KIND=$(1) VIEW_LIBS="$$(echo '$(call pnr_corner_libs,CORNER)' | sed "s/_CORNER_/_$(3)_/g")" \
	VIEW_NETLIST=$(VIEWS_DIR)/scanout_assembler.v VIEW_SPEF=$(VIEWS_DIR)/scanout_assembler.spef \
	VIEW_SDC=$(2) VIEW_OUT=$(4) VIEW_TIMER="$(VIEWS_TIMER)" $(CHECKS_ENGINE) -no_init -threads 4 -exit $(CHECKS_ROOT)/scripts/views_timing.tcl \
		> $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }
endef

# $(1) mode, $(2) corner, one session a line
define views_slack
$(call views_timing,slack,$(VIEWS_DIR)/constraints/$(1)_$(2).sdc,$(2),$(VIEWS_WORK)/slack_$(1)_$(2).tsv)

endef

.PHONY: views-check views-check-pins views-check-liberty views-check-slack views-check-fault

views-check:
	$(MAKE) --no-print-directory -k views-check-pins views-check-liberty views-check-slack

views-check-pins:
	$(VIEWS_CHECK) pins --lef $(VIEWS_DIR)/scanout_assembler.lef --def $(VIEWS_DEF)

views-check-liberty:
	@test -x "$(CHECKS_ENGINE)" || { echo "FAIL liberty: laypnr not found"; exit 1; }
	mkdir -p $(VIEWS_WORK)
	$(call views_timing,ports,$(VIEWS_DIR)/constraints/func_SS.sdc,SS,$(VIEWS_WORK)/ports_SS.tsv)
	$(call views_timing,ports,$(VIEWS_DIR)/constraints/func_FF.sdc,FF,$(VIEWS_WORK)/ports_FF.tsv)
	status=0; \
	$(VIEWS_CHECK) liberty --lib $(VIEWS_DIR)/scanout_assembler_slow.lib --own $(VIEWS_WORK)/ports_SS.tsv \
		--sdc $(VIEWS_DIR)/constraints/func_SS.sdc --corner SS || status=1; \
	$(VIEWS_CHECK) liberty --lib $(VIEWS_DIR)/scanout_assembler_fast.lib --own $(VIEWS_WORK)/ports_FF.tsv \
		--sdc $(VIEWS_DIR)/constraints/func_FF.sdc --corner FF || status=1; \
	exit $$status

views-check-slack:
	@test -x "$(CHECKS_ENGINE)" || { echo "FAIL slack: laypnr not found"; exit 1; }
	mkdir -p $(VIEWS_WORK)
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_slack,$(mode),$(corner))))
	$(VIEWS_CHECK) slack --report $(VIEWS_SIGNOFF) \
		$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/slack_$(mode)_$(corner).tsv))

# Each part on a view with a known fault: two pins swapped in the abstract, 2 ps more on one
# setup arc of the slow timing view, 2 ps more on every late output delay. The worst setup of a
# layout need not start at a port, but the worst output setup always ends at one.
VIEWS_FAULTS = $(CHECKS_FAULTS)/views

views-check-fault:
	@test -x "$(CHECKS_ENGINE)" || { echo "FAIL views faults: laypnr not found"; exit 1; }
	mkdir -p $(VIEWS_FAULTS)
	sed -E -e 's/^(\s*(PIN|END) die0_tile_data)\[0\]$$/\1[swap]/' -e 's/^(\s*(PIN|END) die0_tile_data)\[1\]$$/\1[0]/' \
		-e 's/^(\s*(PIN|END) die0_tile_data)\[swap\]$$/\1[1]/' $(VIEWS_DIR)/scanout_assembler.lef > $(VIEWS_FAULTS)/swapped.lef
	awk '/pin\("die0_req_ready"\)/ { armed = 1 } armed && /timing_type : setup_rising/ { setup = 1 } \
		setup && match($$0, /values\("-?[0-9.]+/) { value = substr($$0, RSTART + 8, RLENGTH - 8); \
		$$0 = substr($$0, 1, RSTART + 7) (value + 2) substr($$0, RSTART + RLENGTH); armed = setup = 0 } { print }' \
		$(VIEWS_DIR)/scanout_assembler_slow.lib > $(VIEWS_FAULTS)/setup.lib
	mkdir -p $(VIEWS_FAULTS)/sdc
	awk '/^set_output_delay .* -max / { for (at = 2; at < NF; at++) if ($$at == "-max") { $$(at + 1) += 2; count++ } } \
		{ print } END { exit count ? 0 : 1 }' $(VIEWS_DIR)/constraints/func_SS.sdc > $(VIEWS_FAULTS)/sdc/func_SS.sdc
	test -f $(VIEWS_WORK)/ports_SS.tsv || { $(call views_timing,ports,$(VIEWS_DIR)/constraints/func_SS.sdc,SS,$(VIEWS_WORK)/ports_SS.tsv); }
	$(call views_timing,slack,$(VIEWS_FAULTS)/sdc/func_SS.sdc,SS,$(VIEWS_FAULTS)/slack_func_SS.tsv)
	$(call expect,views_pins_swapped,^FAIL pins: west edge order differs,\
		$(VIEWS_CHECK) pins --lef $(VIEWS_FAULTS)/swapped.lef --def $(VIEWS_DEF),1)
	$(call expect,views_liberty_setup,^FAIL liberty SS: die0_req_ready setup_rising,\
		$(VIEWS_CHECK) liberty --lib $(VIEWS_FAULTS)/setup.lib --own $(VIEWS_WORK)/ports_SS.tsv \
		--sdc $(VIEWS_DIR)/constraints/func_SS.sdc --corner SS,1)
	$(call expect,views_slack_delay,^FAIL slack: output_setup/func/SS,\
		$(VIEWS_CHECK) slack --report $(VIEWS_SIGNOFF) $(VIEWS_FAULTS)/slack_func_SS.tsv,1)

# Clock-network transitions: every pin of the clock trees against the grade's clock-path limit,
# in each mode at each corner, timed by laypnr (scripts/clock_slew.tcl). CLOCK_SLEW_SOURCE picks
# the parasitics: 'signoff' reads sign-off's extraction of each corner, 'flow' the router's own
# extraction of the final block (the final report's) for every corner.
CLOCK_SLEW_SOURCE ?= flow
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_CORNERS ?= SS TT FF
CLOCK_SLEW_LIMIT ?= 50
CLOCK_SLEW_DB ?= $(CHECKS_ROUTED)
CLOCK_SLEW_FLOW_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
CLOCK_SLEW_SIGNOFF_SPEF ?= $(CHECKS_ROOT)/build/signoff/scanout_assembler/parasitics
CLOCK_SLEW_WORK ?= $(CHECKS_ROOT)/build/checks_clock_slew/$(CLOCK_SLEW_SOURCE)
clock_slew_spef = $(if $(filter signoff,$(CLOCK_SLEW_SOURCE)),$(CLOCK_SLEW_SIGNOFF_SPEF)/$(1).spef,$(CLOCK_SLEW_FLOW_SPEF))

# $(1) mode, $(2) corner; the run's status is added to the shell's failure count
define clock_slew_run
	SLEW_LIBS="$$(echo '$(call pnr_corner_libs,CORNER)' | sed "s/_CORNER_/_$(2)_/g")" \
	SLEW_DB=$(CLOCK_SLEW_DB) SLEW_SPEF=$(call clock_slew_spef,$(2)) SLEW_SDC=$(CHECKS_ROOT)/constraints/$(1).sdc \
	SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) SLEW_NAME=$(1)/$(2) SLEW_REPORT=$(CLOCK_SLEW_WORK)/$(1)_$(2).rpt \
		$(CHECKS_ENGINE) -no_init -threads 4 -exit $(CHECKS_ROOT)/scripts/clock_slew.tcl \
		> $(CLOCK_SLEW_WORK)/$(1)_$(2).log 2>&1 || failed=$$((failed + 1)); \
	grep -E '^(PASS|FAIL) clock slew|^  (worst|over)' $(CLOCK_SLEW_WORK)/$(1)_$(2).log \
		|| { echo "FAIL clock slew $(1)/$(2): no verdict, last lines of $(CLOCK_SLEW_WORK)/$(1)_$(2).log:"; \
			tail -5 $(CLOCK_SLEW_WORK)/$(1)_$(2).log; failed=$$((failed + 1)); };
endef

.PHONY: clock-slew clock-slew-fault
clock-slew:
	@test -x "$(CHECKS_ENGINE)" || { echo "checks.mk: laypnr not found"; exit 1; }
	@mkdir -p $(CLOCK_SLEW_WORK)
	@failed=0; \
	$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(call clock_slew_run,$(mode),$(corner)))) \
	if [ $$failed -ne 0 ]; then echo "FAIL clock slew: $$failed of the mode and corner runs failed"; exit 1; fi; \
	echo "PASS clock slew: every clock pin at or under $(CLOCK_SLEW_LIMIT) ps in $(CLOCK_SLEW_MODES) at $(CLOCK_SLEW_CORNERS) ($(CLOCK_SLEW_SOURCE) parasitics)"

# The same check on a copy of the routed database whose first leaf buffer of the core clock is an
# RVT BUFx2 (scripts/layout_fault.tcl, fault 'clock'), and on parasitics that do not exist
clock-slew-fault:
	$(call layout_fault,clock)
	$(call expect,clock_slew_fault,^FAIL clock slew func/SS: .* clock pins over 50 ps,\
		$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_DB=$(CHECKS_FAULTS)/clock.odb CLOCK_SLEW_MODES=func \
		CLOCK_SLEW_CORNERS=SS CLOCK_SLEW_WORK=$(CHECKS_FAULTS)/clock_slew,1)
	$(call expect_also,clock_slew_fault,^  worst driver .* clkbuf_leaf_.*/Y$$)
	$(call expect_also,clock_slew_fault,^  over .* register .*/CLK$$)
	$(call expect,clock_slew_no_spef,^FAIL clock slew func/SS: no parasitics,\
		$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_MODES=func CLOCK_SLEW_CORNERS=SS \
		CLOCK_SLEW_FLOW_SPEF=$(CHECKS_FAULTS)/missing.spef CLOCK_SLEW_WORK=$(CHECKS_FAULTS)/clock_slew_missing,1)
	rm -f $(CHECKS_FAULTS)/clock.odb
