# laypnr: repair of the routed block, sourced by flow/eco.tcl, which calls these two procedures
#
# repair_routed_timing extracts, repairs, routes the changed nets and extracts again, round by
# round, and undoes a round that ends worse. -more_rounds adds rounds where a miss is closing and
# turns of the limits. Its last detailed route writes the violations that tools/checks.mk reads.

proc eco_routed_repair {setup_margin hold_margin limit_margin} {
    repair_routed_timing -rounds 6 -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
        -route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
}

# The incremental routes of the sized drivers left rings of wire on a few nets (the routed-net
# check failed on them); finish_route opens rings and mends the router's last markers. It runs
# after the last incremental route of the ECO.
proc eco_finish_route {} {
    set unmended [finish_route]
    puts "Routing faults left after finish_route: $unmended"
}
