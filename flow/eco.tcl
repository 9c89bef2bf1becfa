# Timing ECO on the routed block
# Far output ports get repeaters (flow/eco_stretches.tcl). Transitions then go to lower threshold
# voltages in place and then to larger drivers (flow/eco_limits.tcl). The routed repair then times
# the extracted block, repairs setup, hold and the limits, routes the changed nets and extracts
# again, and takes back any round that ends worse. It is the router's own command, so it stands
# with the tool's hooks (ECO_REPAIR_TCL), as does the finishing of the routes. The result
# replaces 5_route.odb, and the finishing steps (fill, report, GDS) run again from it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# Tap cells, row ends and the clock tree's buffers stay where they were placed. Taps were placed,
# not fixed, and the routed repair's legalization moved 507 of them on the release 1.1 layout:
# short rows between the macros' tops then lost their only tap, and sign-off's tap and well checks
# failed there. The routed repair also moved and sized the tree's buffers: one north-tree driver
# went 45 um away from five of its leaves, which then read 110 to 126 ps against the clock limit
# of 50, and on the layout of 6cd8661 two die-port registers' clocks moved 38.4 ps off the mean,
# over the port skew limit of 37 ps.
set firm_taps 0
foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]
        || [string match clkbuf_* [$inst getName]] || [string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr firm_taps
    }
}
puts "Tap cells, row ends and clock buffers held in place: $firm_taps"
source [file join [file dirname [info script]] repair_limits.tcl]
source [file join [file dirname [info script]] eco_limits.tcl]
source [file join [file dirname [info script]] eco_stretches.tcl]
# The router's own repair and route finishing, kept with the tool's hooks
source $::env(ECO_REPAIR_TCL)

# Margins in ps
# The flow's extraction read setup 17 ps worse and hold 0.5 ps better than sign-off's on the
# release layout, so setup aims at the limit and hold keeps the flow's hold margin. Transitions
# and loads keep 5% in hand for the same spread.
set setup_margin 0.0
set hold_margin $::env(HOLD_SLACK_MARGIN)
set limit_margin 5

# Extracted wires, as the final report reads them
proc read_extracted {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_route_eco.spef
    read_spef $::env(RESULTS_DIR)/5_route_eco.spef
}
read_extracted
report_worst_slack -max
report_worst_slack -min

# Output ports that no repair reaches get repeaters (flow/eco_stretches.tcl)
remove_fillers
place_and_route_cells [port_repeaters BUFx12f_ASAP7_75t_R $stretch_length]
read_extracted

# Limits, the scan_en tree's included: threshold swaps in place, then larger drivers
unset_case_analysis [get_ports scan_en]
swap_slew_drivers $::env(REPORTS_DIR)/5_eco_slew $hold_margin
size_slew_drivers $::env(REPORTS_DIR)/5_eco_slew_sized $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Setup, hold and the limits on the routed block
eco_routed_repair $setup_margin $hold_margin $limit_margin

# Long nets that it left over the limit get repeaters (flow/eco_stretches.tcl)
read_extracted
set repeaters [long_net_repeaters $::env(REPORTS_DIR)/5_eco_long_slew BUFx12f_ASAP7_75t_SL $long_net_length]
if {[dict size $repeaters]} {
    place_and_route_cells $repeaters
    read_extracted
    report_worst_slack -max
    report_worst_slack -min
}
eco_finish_route

read_extracted

# Swaps in place for what the routed repair left
unset_case_analysis [get_ports scan_en]
swap_slew_drivers $::env(REPORTS_DIR)/5_eco_slew_routed $hold_margin
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_eco_limits.rpt
set_case_analysis 0 [get_ports scan_en]
filler_placement $::env(FILL_CELLS)
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
