# Scanout assembler

.PHONY: all FORCE
all: synth

.DELETE_ON_ERROR:

# Synthesis
include tools/synth.mk

# Place and route
-include tools/pnr.mk

FORCE:
