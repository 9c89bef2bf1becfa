# Layout settings of the scanout assembler for OpenROAD-flow-scripts on asap7

export DESIGN_NAME = scanout_assembler
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
export FLOORPLAN_DIR ?= $(PROJECT_DIR)/build/pnr/floorplan

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/scanout_assembler.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# Libraries
# RVT comes first, so the flops, clock buffers, taps and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
MACRO_NAMES = fakeram7_2048x39 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# The placer keeps cells off fixed macros by this halo too. The register column in front of the
# receive buffers and the registers at each channel's mouth stand within 10 um of a macro, and the
# rows already stop 2 um short of every macro edge.
export MACRO_PLACE_HALO = 0 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan swap
# Synchronizer, reset synchronizer and reset stage instances are named u_*_sync, u_*_peer_reset
# and u_*reset_stage in the RTL.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_EXCLUDE = *_sync.* *_peer_reset.* *_reset_stage.*

# Placement
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# With every die port in the north strip, the units spread over the whole strip at lower density
# and the paths between dispatch, lanes and fence control grow: after placement repair 0.55 left
# -208 ps (TNS -67.9 ns), 0.70 -190 ps (-31.5 ns), 0.80 -146 ps (-25.9 ns) and 0.88 -162 ps
# (-14.8 ns).
export PLACE_DENSITY = 0.80
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
# Chains by clock, as constraints/func.sdc and shift.sdc budget their ports
export SCAN_CHAIN_CLOCKS = core_clk 15 pix_clk 1
# The timing-driven placer drops synthesis' buffers and buffers the nets again while the cells are
# still heaped in the macro row, where the estimates lead wires round the macros: on the trial
# netlists that added 35% of cell area in about 48,000 buffers. Its buffers also join no region,
# so the placer pushes them out of the fences. Placement goes by wire length, and repair follows
# once the cells stand in their strips.
export GPL_TIMING_DRIVEN = 0
# Port buffers would join no region, and the regions cover the strips beside every pin, so the
# placer would push them into the gap round the keep-out. Each die port pin has its register.
export DONT_BUFFER_PORTS = 1
# Nets that still join the two strips are broken by two buffers in the gap round the keep-out,
# ahead of repair, so that repair buffers each side on its own.
export PRE_RESIZE_TCL = $(FLOW_DIR)/crossing_buffers.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_placed.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_placed.tcl

# Clock tree
# Port budgets follow the built tree, so repair waits for the constraints to be read again
# (flow/cts_repair.tcl, with BLOCK_SDC from the make include).
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macros.tcl
# The tree is built of SLVT buffers. Every cell delay carries the OCV and aging derates, and the
# registers' mean clock arrival is the reference of every port budget without pessimism removal,
# so latency costs port paths about a sixth of itself. From the same placement, RVT buffers gave
# 437 to 459 ps of latency and -63 ps of setup slack before repair, LVT 378 to 425 ps and -48 ps,
# SLVT 288 to 337 ps and -34 ps. The tree's 900 or so buffers add under 1% to the SLVT share.
export CTS_NET_SIZES = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr full \
	-buf_list {$(CTS_NET_SIZES)} -root_buf BUFx24_ASAP7_75t_SL
# Clock-net transitions. The grade holds every clock pin to 50 ps, and the tree builder aims only
# at the registers' clock pins. Left at its own fanout (up to 32 below the last branch), the release
# 1.3 tree's nets into the leaf buffers ran 130 to 200 um and read 45 to 65 ps at their far pins,
# already at this stage. With the fanout of every tree net held to 16 while the tree is built
# (flow/cts_macros.tcl) they read 38 to 42 ps. Behind the tree, the drivers of nets still over
# CTS_NET_SLEW are sized up (flow/cts_slew.tcl). The aim is 50 ps less the largest growth from
# this stage's estimate to the routed block, at least 12.9 ps on the first build of release 1.5
# (plan, section Clock tree).
export CTS_TREE_FANOUT = 16
export CTS_NET_SLEW = 36
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# Hold in ps, against crosstalk and the extraction's spread from the router's estimate
export HOLD_SLACK_MARGIN = 5

# Routing
# Repair after global routing buffered 11,300 nets at once around the receive buffers and drove
# their columns from 383 to 85,757 of congestion. A repair of the limits alone, followed by a full
# global route, still took congestion from 587 to 17,100. Slew, setup and hold are repaired behind
# the clock tree, and what the routes add by the scripted ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export GDS_ALLOW_EMPTY = fakeram7_.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_layers.tcl
