# Equivalence of the layout flow's last netlist with the RTL, with gatesyn's reference and eqcheck

EQ_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
EQ_ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(EQ_MAKEFILE)))))
EQ_TOP ?= scanout_assembler
EQ_NETLIST ?= $(EQ_ROOT)/build/checks_netlist/$(or $(CHECKS_STAGE),3_place).v
EQ_STAGES ?= $(EQ_ROOT)/build/synth/stages
EQ_WORK ?= $(EQ_ROOT)/build/checks_eq/run
EQ_BUDGET ?= 3600
EQ_THREADS ?= 8

EQ_KIT = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,R L SL,\
	$(EQ_KIT)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(EQ_KIT)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(EQ_KIT)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(EQ_KIT)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(EQ_KIT)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(EQ_KIT)/fakeram7_2048x39.lib $(EQ_KIT)/fakeram7_64x256.lib
EQ_RTL = $(shell $(or $(PYTHON),python3) -c "import json; print(' '.join(json.load(open('$(EQ_ROOT)/design.json'))['files']))")
EQ_EMPTY =
EQ_SPACE = $(EQ_EMPTY) $(EQ_EMPTY)
EQ_COMMA = ,
EQ_LIB_LIST = [$(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))]

.PHONY: eqcheck

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs in in/. The scan outputs are taken off both designs, because
# the RTL ties them low, and scan_en is held at 0. With two clocks the pulse rule is off, so
# glitches and crossings are left to the crossing checks.
eqcheck:
	@for file in $(EQ_NETLIST) $(EQ_LIBS); do test -f $$file || { echo "FAIL eqcheck: no $$file"; exit 1; }; done
	@test -d $(EQ_STAGES) || { echo "FAIL eqcheck: no synthesis stages in $(EQ_STAGES)"; exit 1; }
	rm -rf $(EQ_WORK)
	mkdir -p $(EQ_WORK)/in
	cd $$(realpath $(EQ_WORK)) && gatesyn ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		-o in/ref.v --findings in/ref.findings $(addprefix $(EQ_ROOT)/,$(EQ_RTL)) > ref.log 2>&1 \
		|| { tail -20 ref.log; exit 1; }
	python3 $(EQ_ROOT)/scripts/remove_ports.py $(EQ_NETLIST) scan_out -o $(EQ_WORK)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_WORK)/in/stages
	@# An x, undriven net or full_case in the reference may be any value in the netlist.
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(EQ_TOP)'"; \
	  echo "verilog_design2_top: '$(EQ_TOP)'"; \
	  echo "liberty_files: $(EQ_LIB_LIST)"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_WORK)/in/ref.findings; then \
	    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'pix_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; } > $(EQ_WORK)/job.yaml
	@cd $$(realpath $(EQ_WORK)) && start=$$(date +%s) && \
	if command -v /usr/bin/time > /dev/null; then measure="/usr/bin/time -f %M -o memory.txt"; else measure=""; fi; \
	$$measure eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep 'Verdict' run.log | tail -1 | sed 's/.*Verdict/Verdict/'; \
	echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s$$(test -f memory.txt && echo ", $$(( $$(tail -1 memory.txt) / 1024 )) MB peak")"; \
	test $$status -eq 0 || { echo "FAIL eqcheck: exit $$status (0 equivalent, 1 not, 2 no answer, 3 to 5 refused or could not run)"; \
		tail -20 run.log; exit 1; }
	@echo "PASS eqcheck: $(EQ_NETLIST) is equivalent to the RTL"
