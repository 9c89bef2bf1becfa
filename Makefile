# Scanout assembler

.PHONY: all FORCE
all: synth

.DELETE_ON_ERROR:

# Checks
.PHONY: ci model lane-test lanes-test bench function
ci:
	scripts/ci.sh

model:
	$(MAKE) -C protocol -j2
	$(MAKE) -C protocol -j2 counterexamples

lane-test:
	$(MAKE) -C tests/lane

lanes-test:
	tests/lanes/run.sh

bench:
	signoff run signoff/scanout_assembler.toml --only lock,design,bench --out build/signoff/bench

function:
	signoff run signoff/scanout_assembler.toml --only lock,design,bench,mutants --out build/signoff/function

# Sign-off: the level rebuilt from synthesis to GDS, the project's own checks on the final
# netlist and layout, then every check of the sign-off command. A failing own check is printed
# and listed in signoff/pending; the run goes on, so that one pass shows every open item.
SIGNOFF_CORES ?= 4
.PHONY: signoff layout own-checks
layout:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) eco

own-checks:
	-$(MAKE) scan-shift CHECKS_STAGE=6_final
	-$(MAKE) reset-check CHECKS_STAGE=6_final
	-$(MAKE) cell-mix CHECKS_STAGE=6_final
	-$(MAKE) write-path CHECKS_STAGE=6_final
	-$(MAKE) clock-layers

# Detailed routing's violations, and the same check on a report with two
ROUTE_DRC = build/pnr/reports/asap7/scanout_assembler/base/5_route_drc.rpt
.PHONY: route-check route-check-fault
route-check:
	python3 scripts/route_check.py $(ROUTE_DRC)

route-check-fault:
	mkdir -p build/checks_faults
	printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 2.0) - (1.1, 2.1) on Layer M7\nviolation type: Metal Spacing\n\tsrcs: net:a net:c\n\tbbox = (3.0, 2.0) - (3.1, 2.1) on Layer M2\n' \
		> build/checks_faults/route_drc.rpt
	! python3 scripts/route_check.py build/checks_faults/route_drc.rpt > build/checks_faults/route_check.log
	grep -q '^FAIL routing: 2 violations (Short 1, Metal Spacing 1' build/checks_faults/route_check.log
	cat build/checks_faults/route_check.log

signoff: layout
	$(MAKE) own-checks 2>&1 | tee build/own_checks.log
	signoff run signoff/scanout_assembler.toml -j $(SIGNOFF_CORES)

# Synthesis
include tools/synth.mk

# Place and route
-include tools/pnr.mk

# Netlist and layout checks
-include tools/checks.mk
-include tools/eqcheck.mk

FORCE:
