# Transition, capacitance and fanout repair with margins

# Transitions grew from the placement estimate to the routed block by up to 9% on 90% of the pins
# that exceeded 45 ps in both, and by up to 6% on 95% from global routing to the routed block
# (run record Closure at the causes). Placement repairs to 15% below the 75 ps limit.
set placed_margin 15

# Functional mode holds scan_en low, and repair leaves a net under case analysis with all of its
# loads, so the case is lifted while the limits are repaired and the scan_en tree is built here.
# Setup repair sees no timing on that tree and took out its buffers (1,898 scan-enable pins over
# the limit in sign-off on one run), so the tree is dont_touch from here on.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set nets {}
    set cells {}
    set queue [list [$block findNet scan_en]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            lappend cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [list $nets $cells]
}

proc repair_limits {margin} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    repair_design -slew_margin $margin -cap_margin $margin
    set_case_analysis 0 $scan_enable
    lassign [scan_enable_tree] nets cells
    set_dont_touch [get_nets $nets]
    set_dont_touch [get_cells $cells]
    puts "Scan enable tree: [llength $cells] buffers, [llength $nets] nets, dont_touch"
}
