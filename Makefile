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

# Synthesis
include tools/synth.mk

# Place and route
-include tools/pnr.mk

# Netlist and layout checks
-include tools/checks.mk
-include tools/eqcheck.mk

FORCE:
