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
# netlist and layout, then every check of the sign-off command, and last the hand-off views of
# the same layout, checked against that run's report. A failing check does not stop the run, so
# that one pass shows every open item. The failed ones are listed at the end, and any of them
# fails the run.
SIGNOFF_CORES ?= 8
SIGNOFF_REPORT = build/signoff/scanout_assembler/report.json
.PHONY: signoff layout own-checks own-views clock-picture
# Picture of the clock trees over the floorplan, from the routed DEF
CLOCK_PICTURE_DEF ?= build/pnr/results/asap7/scanout_assembler/base/6_final.def
CLOCK_PICTURE ?= runs/clock_tree.png
clock-picture:
	$(or $(PYTHON_EXE),python3) flow/clock_picture.py $(CLOCK_PICTURE_DEF) $(CLOCK_PICTURE) \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

layout:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) eco

# $(1) group, $(2) its checks, each the quoted arguments of one make run. Every check runs, then
# the failed ones are listed and fail the group. A check with several parts (layout-checks) runs
# with -k, so that one failed part does not hide the others.
define own_group
	+@set --; total=0; \
	for check in $(2); do \
		total=$$((total + 1)); \
		$(MAKE) -k $$check || set -- "$$@" "$$check"; \
	done; \
	for check in "$$@"; do echo "FAIL $(1): $$check"; done; \
	if [ $$# -gt 0 ]; then echo "FAIL $(1): $$# of $$total failed"; exit 1; fi; \
	echo "PASS $(1): $$total of $$total passed"
endef

own-checks:
	$(call own_group,own checks,check-floorplan-routed layout-checks slack-check \
		"scan-shift CHECKS_STAGE=6_final" "reset-check CHECKS_STAGE=6_final" \
		"cell-mix CHECKS_STAGE=6_final" "write-path CHECKS_STAGE=6_final" \
		clock-layers buffer-crossings clock-slew)

# The views' check needs the sign-off run's slacks, and the clock pins' transitions are read again
# on sign-off's extraction, so both run after that run
own-views:
	$(call own_group,own views,views "views-check VIEWS_SIGNOFF=$(SIGNOFF_REPORT)" \
		"clock-slew CLOCK_SLEW_SOURCE=signoff")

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

# Setup and hold in the flow's final report, against the pending list, and the same check on
# copies with a known hold miss and pending lists that must or must not cover it
SLACK_REPORT ?= build/pnr/reports/asap7/scanout_assembler/base/6_finish.rpt
SLACK_PENDING ?= signoff/pending
SLACK_FAULTS = build/checks_faults/slack
.PHONY: slack-check slack-check-fault
slack-check:
	python3 scripts/slack_check.py $(SLACK_REPORT) --pending $(SLACK_PENDING)

slack-check-fault:
	mkdir -p $(SLACK_FAULTS)
	python3 scripts/slack_fault.py $(SLACK_REPORT) --hold -3 -o $(SLACK_FAULTS)/hold.rpt
	head -n 16 $(SLACK_REPORT) > $(SLACK_FAULTS)/short.rpt
	grep -v '^flow:slack:' $(SLACK_PENDING) > $(SLACK_FAULTS)/unlisted
	printf 'flow:slack:hold/*/*  -1 ps, narrower than the miss\n' > $(SLACK_FAULTS)/narrow
	printf 'flow:slack:hold/*/*  -5 ps, wide enough\n' > $(SLACK_FAULTS)/wide
	printf 'flow:slack:hold/*/*  -5 ps, wide enough\nflow:slack:setup/*/*  -5 ps, with nothing to cover\n' > $(SLACK_FAULTS)/stale
	printf 'flow:slack:hold/*/*  a reason without a figure\n' > $(SLACK_FAULTS)/bare
	! python3 scripts/slack_check.py $(SLACK_FAULTS)/hold.rpt --pending $(SLACK_FAULTS)/unlisted > $(SLACK_FAULTS)/unlisted.log
	grep '^FAIL slack: hold/[^ ]* -3.00 ps .* is not on the pending list' $(SLACK_FAULTS)/unlisted.log
	! python3 scripts/slack_check.py $(SLACK_FAULTS)/hold.rpt --pending $(SLACK_FAULTS)/narrow > $(SLACK_FAULTS)/narrow.log
	grep "^FAIL slack: hold/[^ ]* -3.00 ps .* is below the pending row's -1 ps" $(SLACK_FAULTS)/narrow.log
	! python3 scripts/slack_check.py $(SLACK_FAULTS)/hold.rpt --pending $(SLACK_FAULTS)/stale > $(SLACK_FAULTS)/stale.log
	grep '^FAIL slack: pending row flow:slack:setup/\*/\* covers no negative slack' $(SLACK_FAULTS)/stale.log
	! python3 scripts/slack_check.py $(SLACK_FAULTS)/hold.rpt --pending $(SLACK_FAULTS)/bare > $(SLACK_FAULTS)/bare.log
	grep '^FAIL slack: .* does not open its reason with a slack in ps' $(SLACK_FAULTS)/bare.log
	! python3 scripts/slack_check.py $(SLACK_FAULTS)/short.rpt --pending $(SLACK_FAULTS)/unlisted > $(SLACK_FAULTS)/short.log
	grep '^FAIL slack: no .report_checks -path_delay max. section' $(SLACK_FAULTS)/short.log
	python3 scripts/slack_check.py $(SLACK_FAULTS)/hold.rpt --pending $(SLACK_FAULTS)/wide > $(SLACK_FAULTS)/wide.log
	grep '^OPEN slack: hold/[^ ]* -3.00 ps .* pending down to -5 ps' $(SLACK_FAULTS)/wide.log

# Placed or routed cells by origin and unit, and the nets behind the largest repair buffer groups
CELL_ORIGINS_DEF ?= build/pnr/results/asap7/scanout_assembler/base/6_final.def
.PHONY: cell-origins
cell-origins:
	python3 scripts/cell_origins.py $(CELL_ORIGINS_DEF)

# The logs are piped through tee, so the verdicts are read back from them. A log without a PASS
# line fails the run, and so does a sign-off verdict other than SIGNOFF PASS, since SIGNOFF OPEN
# exits 0.
signoff: layout
	mkdir -p build
	$(MAKE) own-checks 2>&1 | tee build/own_checks.log
	{ signoff run signoff/scanout_assembler.toml -j $(SIGNOFF_CORES) --record; echo $$? > build/signoff_status; } \
		2>&1 | tee build/signoff_run.log; \
	status=$$(cat build/signoff_status); \
	$(MAKE) own-views 2>&1 | tee build/own_views.log; \
	echo "Sign-off summary:"; \
	[ $$status -eq 0 ] || echo "FAIL sign-off command: exit $$status"; \
	grep '^SIGNOFF ' build/signoff_run.log | tail -1; \
	grep -q '^SIGNOFF PASS' build/signoff_run.log || { echo "FAIL sign-off command: no SIGNOFF PASS"; status=1; }; \
	for log in build/own_checks.log build/own_views.log; do \
		grep -E '^(PASS|FAIL) own (checks|views): ' $$log || echo "FAIL $$log: no verdict"; \
		grep -q '^PASS own ' $$log || status=1; \
	done; \
	exit $$status

# Synthesis
include tools/synth.mk

# Place and route
-include tools/pnr.mk

# Netlist and layout checks
-include tools/checks.mk
-include tools/eqcheck.mk

FORCE:
