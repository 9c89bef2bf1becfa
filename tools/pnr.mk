# Place and route with laypnr, through OpenROAD-flow-scripts

PNR_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
PNR_ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(PNR_MAKEFILE)))))
PNR_ENGINE ?= $(shell command -v laypnr)
PNR_CORES ?= 8
PNR_NETLIST ?= $(PNR_ROOT)/build/synth/scanout_assembler.v
PNR_SDC ?= $(PNR_ROOT)/constraints/func.sdc
PNR_WORK ?= $(PNR_ROOT)/build/pnr
PNR_PYTHON ?= python3
PNR_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_IMAGE ?= $(PNR_ROOT)/runs/placement.png

PNR_RESULTS = $(PNR_WORK)/results/asap7/scanout_assembler/base
PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7

# The platform sets DONT_USE_CELLS with '=', so the flow only takes it from the command line.
# DFFHQx4 has no scan twin, and SDF and ICG cells come only from the scan swap and the RTL.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow reads a copy of the SDC from its results, where the SDC's own folder is lost, so it is
# given a wrapper that sources the SDC by its full path.
PNR_SDC_WRAPPER = $(PNR_WORK)/constraints.sdc

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/config.mk \
	WORK_HOME=$(PNR_WORK) \
	FLOORPLAN_DIR=$(PNR_WORK)/floorplan \
	OPENROAD_EXE=$(PNR_ENGINE) \
	NUM_CORES=$(PNR_CORES) \
	SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
	SDC_FILE=$(PNR_SDC_WRAPPER) \
	DONT_USE_CELLS="$(PNR_DONT_USE)" \
	BLOCK_SDC=$(PNR_SDC_WRAPPER)

define pnr_def
	STAGE_ODB=$(PNR_RESULTS)/$(1).odb STAGE_DEF=$(PNR_RESULTS)/$(1).def \
		$(PNR_ENGINE) -no_init -exit $(PNR_ROOT)/flow/write_def.tcl > $(PNR_WORK)/logs/def_$(1).log 2>&1
endef

.PHONY: floorplan place cts route eco finish pnr-step pnr-image pnr-congestion pnr-paths check-floorplan check-scan \
	check-floorplan-routed check-floorplan-fault

floorplan:
	@test -x "$(PNR_ENGINE)" || { echo "pnr.mk: laypnr not found"; exit 1; }
	@test -f "$(PNR_NETLIST)" || { echo "pnr.mk: no netlist $(PNR_NETLIST)"; exit 1; }
	mkdir -p $(PNR_WORK)/logs
	OMP_NUM_THREADS=$(PNR_CORES) OPENBLAS_NUM_THREADS=$(PNR_CORES) $(PNR_PYTHON) $(PNR_ROOT)/flow/floorplan.py --netlist $(PNR_NETLIST) --out $(PNR_WORK)/floorplan \
		> $(PNR_WORK)/logs/floorplan_plan.log
	cat $(PNR_WORK)/logs/floorplan_plan.log
	printf '# Written by tools/pnr.mk\nsource $(abspath $(PNR_SDC))\n' > $(PNR_SDC_WRAPPER)
	rm -f $(PNR_RESULTS)/1_* $(PNR_RESULTS)/2_* $(PNR_RESULTS)/3_*
	$(PNR_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	$(PNR_FLOW) do-floorplan
	$(call pnr_def,2_floorplan)

place:
	@test -f $(PNR_RESULTS)/2_floorplan.odb || { echo "pnr.mk: run the floorplan first"; exit 1; }
	rm -f $(PNR_RESULTS)/3_*
	$(PNR_FLOW) do-place
	$(call pnr_def,3_1_place_gp_skip_io)
	$(call pnr_def,3_3_place_gp)
	$(call pnr_def,3_4_place_resized)
	$(call pnr_def,3_place)
	$(MAKE) -f $(PNR_MAKEFILE) pnr-image pnr-congestion pnr-paths

cts:
	@test -f $(PNR_RESULTS)/3_place.odb || { echo "pnr.mk: run the placement first"; exit 1; }
	rm -f $(PNR_RESULTS)/4_* $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_*
	$(PNR_FLOW) do-cts
	$(call pnr_def,4_cts)

route:
	@test -f $(PNR_RESULTS)/4_cts.odb || { echo "pnr.mk: run the clock tree first"; exit 1; }
	rm -f $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_*
	$(PNR_FLOW) do-grt
	$(call pnr_def,5_1_grt)
	$(PNR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call pnr_def,5_route)

# Timing ECO on the routed database (flow/eco.tcl), then the finishing steps again
eco:
	@test -f $(PNR_RESULTS)/5_route.odb || { echo "pnr.mk: run the routing first"; exit 1; }
	cp $(PNR_RESULTS)/5_route.odb $(PNR_RESULTS)/5_route_before_eco.odb
	ECO_REPAIR_TCL=$(PNR_ROOT)/tools/eco_repair.tcl $(PNR_FLOW) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call pnr_def,5_route)
	$(MAKE) -f $(PNR_MAKEFILE) finish

finish:
	@test -f $(PNR_RESULTS)/5_route.odb || { echo "pnr.mk: run the routing first"; exit 1; }
	rm -f $(PNR_RESULTS)/6_*
	$(PNR_FLOW) do-finish
	$(PNR_FLOW) do-gds
	$(call pnr_def,6_final)
	cp $(PNR_RESULTS)/6_final.def $(PNR_WORK)/final.def
	cp $(PNR_RESULTS)/6_final.gds $(PNR_WORK)/final.gds
	cp $(PNR_RESULTS)/6_final.v $(PNR_WORK)/final.v

# Hand-off views: GDS, LEF abstract, netlist, parasitics, a timing view per corner and a
# stand-alone SDC per mode and corner. OpenROAD extracts the parasitics (flow/extract_views.tcl),
# since laypnr's own extraction differs from sign-off's by more than the block's setup margin.
# laypnr writes the timing views, each corner in a session of its own (flow/write_views.tcl),
# and the SDC files (flow/write_sdc.tcl).
PNR_VIEWS ?= $(PNR_ROOT)/build/views
PNR_VIEW_GDS ?= $(PNR_RESULTS)/6_final.gds
PNR_VIEW_MODES ?= func shift
PNR_VIEW_CORNERS ?= SS TT FF
PNR_EXTRACTOR ?= $(shell command -v openroad)
PNR_VIEW_THREADS ?= 4
PNR_KIT = $(PNR_PLATFORM)/lib/NLDM
pnr_corner_libs = $(foreach vt,R L SL,\
	$(PNR_KIT)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(PNR_KIT)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(PNR_KIT)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(PNR_KIT)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(PNR_KIT)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
	$(PNR_KIT)/fakeram7_2048x39.lib $(PNR_KIT)/fakeram7_64x256.lib
PNR_VIEW_SPEF = $(PNR_VIEWS)/scanout_assembler.spef

# laypnr times the inputs of a gate that carry one signal as switching together, where sign-off's
# timer takes each input on its own. On the release layout that moved setup arcs of the die
# ports' ready inputs by up to 8 ps and func setup at TT by 4.7 ps, so the views are written with
# it off, as sign-off times the block.
PNR_VIEW_TIMER ?= set_joint_inputs 0

.PHONY: views
views:
	@test -f $(PNR_RESULTS)/6_final.odb || { echo "pnr.mk: run the flow to the finish first"; exit 1; }
	@test -f $(PNR_RESULTS)/6_final.def || { echo "pnr.mk: no final DEF in $(PNR_RESULTS)"; exit 1; }
	@test -f $(PNR_VIEW_GDS) || { echo "pnr.mk: no GDS $(PNR_VIEW_GDS)"; exit 1; }
	@test -x "$(PNR_EXTRACTOR)" || { echo "pnr.mk: openroad not found"; exit 1; }
	rm -rf $(PNR_VIEWS)
	mkdir -p $(PNR_VIEWS)/constraints
	EXTRACT_DEF=$(PNR_RESULTS)/6_final.def EXTRACT_SPEF=$(PNR_VIEW_SPEF) \
		$(PNR_EXTRACTOR) -no_splash -no_init -threads $(PNR_VIEW_THREADS) -exit $(PNR_ROOT)/flow/extract_views.tcl > $(PNR_VIEWS)/extract.log 2>&1
	VIEW_LIBS="$(call pnr_corner_libs,SS)" VIEW_ODB=$(PNR_RESULTS)/6_final.odb VIEW_SPEF=$(PNR_VIEW_SPEF) \
	VIEW_SDC=$(PNR_ROOT)/constraints/func.sdc VIEW_LIBERTY=$(PNR_VIEWS)/scanout_assembler_slow.lib \
	VIEW_LEF=$(PNR_VIEWS)/scanout_assembler.lef VIEW_TIMER="$(PNR_VIEW_TIMER)" \
		$(PNR_ENGINE) -no_init -exit $(PNR_ROOT)/flow/write_views.tcl > $(PNR_VIEWS)/views_slow.log 2>&1
	VIEW_LIBS="$(call pnr_corner_libs,FF)" VIEW_ODB=$(PNR_RESULTS)/6_final.odb VIEW_SPEF=$(PNR_VIEW_SPEF) \
	VIEW_SDC=$(PNR_ROOT)/constraints/func.sdc VIEW_LIBERTY=$(PNR_VIEWS)/scanout_assembler_fast.lib \
	VIEW_TIMER="$(PNR_VIEW_TIMER)" \
		$(PNR_ENGINE) -no_init -exit $(PNR_ROOT)/flow/write_views.tcl > $(PNR_VIEWS)/views_fast.log 2>&1
	for mode in $(PNR_VIEW_MODES); do for corner in $(PNR_VIEW_CORNERS); do \
		SDC_LIBS="$$(echo '$(call pnr_corner_libs,CORNER)' | sed "s/_CORNER_/_$${corner}_/g")" \
		SDC_ODB=$(PNR_RESULTS)/6_final.odb SDC_SPEF=$(PNR_VIEW_SPEF) SDC_SOURCE=$(PNR_ROOT)/constraints/$$mode.sdc \
		SDC_MODE=$$mode SDC_CORNER=$$corner SDC_OUT=$(PNR_VIEWS)/constraints/$${mode}_$$corner.sdc \
		SDC_TIMER="$(PNR_VIEW_TIMER)" \
			$(PNR_ENGINE) -no_init -threads $(PNR_VIEW_THREADS) -exit $(PNR_ROOT)/flow/write_sdc.tcl \
			> $(PNR_VIEWS)/sdc_$${mode}_$$corner.log 2>&1 || { tail -5 $(PNR_VIEWS)/sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cp $(PNR_VIEW_GDS) $(PNR_VIEWS)/scanout_assembler.gds
	cp $(PNR_RESULTS)/6_final.v $(PNR_VIEWS)/scanout_assembler.v
	cp $(PNR_ROOT)/constraints/grade.tcl $(PNR_VIEWS)/constraints/
	ls -l $(PNR_VIEWS) $(PNR_VIEWS)/constraints

pnr-step:
	$(PNR_FLOW) do-$(STEP) $(if $(filter 3_5_place_dp,$(STEP)),do-3_place do-3_place.sdc)
	$(call pnr_def,$(STEP))

pnr-congestion:
	STAGE_ODB=$(PNR_RESULTS)/3_place.odb CONGESTION_REPORT=$(PNR_WORK)/reports/3_place_congestion.rpt \
		$(PNR_ENGINE) -no_init -threads $(PNR_CORES) -exit $(PNR_ROOT)/flow/congestion.tcl \
		> $(PNR_WORK)/logs/3_place_congestion.log 2>&1
	grep -E 'GRT-0(096|101|103|115|211)|overflow' $(PNR_WORK)/logs/3_place_congestion.log | tail -20

# Cells coloured by unit, drawn by KLayout
pnr-image:
	mkdir -p $(dir $(PNR_IMAGE))
	$(PNR_PICTURE_PYTHON) $(PNR_ROOT)/flow/picture.py $(PNR_RESULTS)/3_place.def $(PNR_IMAGE) \
		> $(PNR_WORK)/logs/placement_image.log 2>&1

# Worst late path of each register within 100 ps of failing, with its logic, buffers and distance
pnr-paths:
	STAGE_ODB=$(PNR_RESULTS)/3_place.odb STAGE_SDC=$(PNR_RESULTS)/3_place.sdc \
	PATHS_REPORT=$(PNR_WORK)/reports/3_place_paths.tsv \
		$(PNR_ENGINE) -no_init -threads $(PNR_CORES) -exit $(PNR_ROOT)/tools/pnr_paths.tcl \
		> $(PNR_WORK)/logs/3_place_paths.log 2>&1
	grep -E '^(worst slack|tns)' $(PNR_WORK)/logs/3_place_paths.log

check-floorplan:
	$(PNR_PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py --config $(PNR_ROOT)/flow/config.mk \
		--floorplan $(PNR_RESULTS)/2_floorplan.def --placed $(PNR_RESULTS)/3_place.def \
		--sources $(PNR_WORK)/floorplan/power_sources.toml \
		--committed-sources $(PNR_ROOT)/signoff/power_sources.toml

# The same rules on the routed design, and on a copy with one of scanout's capture registers
# moved into the north strip, which puts its nets across the macro row. A gap buffer moved there
# can drive only cells in the gap's rows, which count as neither side, so it proved nothing on
# some layouts.
check-floorplan-routed:
	$(PNR_PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py --config $(PNR_ROOT)/flow/config.mk \
		--floorplan $(PNR_RESULTS)/2_floorplan.def --placed $(PNR_RESULTS)/5_route.def

check-floorplan-fault:
	mkdir -p $(PNR_ROOT)/build/checks_faults
	$(PNR_PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text, count = re.subn(r"(- u_scanout\.capture_data\S+ \S+ \+ \w+ \( -?\d+ )(-?\d+)", lambda m: m[1] + "250000", text, count=1); \
		sys.exit("no capture register in " + sys.argv[1]) if not count else open(sys.argv[2], "w").write(text)' \
		$(PNR_RESULTS)/5_route.def $(PNR_ROOT)/build/checks_faults/crossing.def
	! $(PNR_PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py --config $(PNR_ROOT)/flow/config.mk \
		--floorplan $(PNR_RESULTS)/2_floorplan.def --placed $(PNR_ROOT)/build/checks_faults/crossing.def \
		> $(PNR_ROOT)/build/checks_faults/crossing.log
	grep -q '^FAIL no net across the macro row' $(PNR_ROOT)/build/checks_faults/crossing.log
	grep -A2 '^FAIL no net across' $(PNR_ROOT)/build/checks_faults/crossing.log

check-scan:
	$(PNR_PYTHON) $(PNR_ROOT)/flow/check_chains.py $(PNR_RESULTS)/3_place.def
