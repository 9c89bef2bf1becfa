# Routing layers ahead of global routing
# The clock nets above the leaf level go on M6 and M7, as the grade rules ask. Leaf nets and
# signals use M2 to M7, and M8 and M9 carry only the supply mesh.

set_routing_layers -signal M2-M7 -clock M6-M7

# Clock nets above the leaves
# The router took the layer rule as a preference: with the tree's fanout held to 16, three of
# the nets into the leaf buffers went 48 to 51 um on M2 to M5, and the non-leaf share on M6 and
# M7 fell to 95.0%. Every clock net that drives no register or macro pin is held to M6 and M7,
# the nets from the clock ports included, which otherwise ran on M3 and M4 to the root buffer.
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                incr sinks
            }
        }
    }
    if {!$sinks && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend trunk_nets [$net getName]
    }
}
if {[llength $trunk_nets]} {
    set_net_routing -layers M6-M7 [get_nets $trunk_nets]
}
puts "Clock nets above the leaves on M6 and M7: [llength $trunk_nets]"

# Nets across the macro row
# A net whose pins lie in both strips crosses 167 um of macros with no row for a buffer. Routed
# on M4 and M5 such wires reached 230 to 280 ps of transition at sign-off against the 75 ps
# limit, so they keep to M6 and M7, apart from their pin access.
set span [expr {150 * [$block getDbUnitsPerMicron]}]
set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box yMax] - [$box yMin] > $span} {
        lappend crossing [$net getName]
    }
}
if {[llength $crossing]} {
    set_net_routing -layers M6-M7 [get_nets $crossing]
}
puts "Nets across the macro row on M6 and M7: [llength $crossing]"
