# Synthesis with gatesyn, included by the root Makefile

SYNTH_DIR ?= build/synth
SYNTH_TOP ?= scanout_assembler
SYNTH_SDC ?= constraints/func.sdc
SYNTH_PARAMETERS ?=
SYNTH_THREADS ?= 8
SYNTH_SWEEP ?= 2 3 4 5

# Vt recovery after routing swaps back, so synthesis may use SLVT up to this share of cells.
SYNTH_SLVT_LIMIT ?= 28

SYNTH_RTL = $(sort $(wildcard rtl/*.sv))
SYNTH_CONSTRAINTS = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
SYNTH_PLATFORM = $(FLOW_HOME)/platforms/asap7
SYNTH_KIT = $(sort \
	$(wildcard $(SYNTH_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
	$(SYNTH_PLATFORM)/lib/NLDM/fakeram7_2048x39.lib $(SYNTH_PLATFORM)/lib/NLDM/fakeram7_64x256.lib \
	$(wildcard $(SYNTH_PLATFORM)/lef/asap7_tech_*.lef $(SYNTH_PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef) \
	$(SYNTH_PLATFORM)/lef/fakeram7_2048x39.lef $(SYNTH_PLATFORM)/lef/fakeram7_64x256.lef \
	$(SYNTH_PLATFORM)/setRC.tcl)
SYNTH_INPUTS = $(SYNTH_RTL) $(SYNTH_CONSTRAINTS) tools/synth.tcl tools/synth.mk \
	scripts/unit_cells.py /opt/signoff/sdc.tcl $(SYNTH_KIT)

.PHONY: synth synth-sweep synth-cells

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

synth-cells: $(SYNTH_DIR)/$(SYNTH_TOP).v
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# A stamp holds the hash of every input, the tool's version and the parameters. It is rewritten
# only when that hash changes, so a fresh checkout with new dates rebuilds nothing.
# $(1) folder, $(2) parameter overrides of the top
define synth_variant
$(1)/inputs.sha256: FORCE
	$$(if $$(FLOW_HOME),,$$(error FLOW_HOME must point at the ORFS flow folder))
	$$(if $$(SYNTH_RTL),,$$(error no RTL under rtl/))
	@mkdir -p $(1)
	@{ gatesyn --version; echo "top $(SYNTH_TOP) sdc $(SYNTH_SDC) parameters $(2)"; \
	   sha256sum $(SYNTH_INPUTS); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/$(SYNTH_TOP).v: $(1)/inputs.sha256
	rm -rf $(1)/constraints $(1)/stages
	mkdir -p $(1)/constraints
	cp $(SYNTH_CONSTRAINTS) $(1)/constraints/
	printf '# Written by tools/synth.mk: the constraints that synthesis used\nsource [file join [file dirname [info script]] constraints $(notdir $(SYNTH_SDC))]\n' \
		> $(1)/$(SYNTH_TOP).sdc
	SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(1)/run.json tools/synth.tcl \
		$(1) $(SYNTH_TOP) $(1)/constraints/$(notdir $(SYNTH_SDC)) '$(2)' $(SYNTH_RTL) \
		> $(1)/synth.log 2>&1 || { grep -E 'ERROR|SDC-002' $(1)/synth.log; rm -f $$@; exit 1; }
	@# A constraint line that gatesyn cannot run is only a warning in its log, so it stops the build here.
	@if grep -n 'SDC-002\] $(1)/constraints/' $(1)/synth.log; then \
		echo "synth: the constraints above failed in synthesis"; rm -f $$@; exit 1; fi
	grep -E 'FLOW-04[0-2]' $(1)/synth.log
	python3 scripts/unit_cells.py --slvt-limit $(SYNTH_SLVT_LIMIT) $$@ > $(1)/cells_by_unit.txt
endef

$(eval $(call synth_variant,$(SYNTH_DIR),$(SYNTH_PARAMETERS)))
$(foreach lanes,$(SYNTH_SWEEP),$(eval $(call synth_variant,$(SYNTH_DIR)/lanes$(lanes),LANES=$(lanes))))

synth-sweep: $(foreach lanes,$(SYNTH_SWEEP),$(SYNTH_DIR)/lanes$(lanes)/$(SYNTH_TOP).v)
	@for lanes in $(SYNTH_SWEEP); do \
		printf 'LANES=%s  ' $$lanes; grep '^total' $(SYNTH_DIR)/lanes$$lanes/cells_by_unit.txt; \
	done
