# Transition, capacitance and fanout repair with margins

# Transitions grew from the placement estimate to the routed block by up to 15% on 90% of the pins
# that exceeded 45 ps in both, and by up to 6% on 95% from global routing to the routed block
# (run record Closure at the causes). Each stage repairs to its own margin below the 75 ps limit.
set placed_margin 15
set routed_margin 8

# Functional mode holds scan_en low, and repair leaves a net under case analysis with all of its
# loads, so the case is lifted while the limits are repaired. The scan_en tree is built here.
proc repair_limits {margin} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    repair_design -slew_margin $margin -cap_margin $margin
    set_case_analysis 0 $scan_enable
}
