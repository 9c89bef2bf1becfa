# Ahead of the clock tree: placement regions and macro clock pins

set block [ord::get_db_block]

# Placement regions
# The regions have placed each unit in its strip. The legalizer keeps every cell of no region out
# of all of them, so from here on, where the clock tree and hold repair add buffers that join no
# region, they would all be pushed into the gap round the keep-out. The regions are dropped.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Macro clock pins
# The tree builder would put the macros on a tree of their own, or with a buffer ahead of each
# pin build a small tree below it, two buffers later than the registers. The pins are taken off
# the clock here and get a leaf buffer of their own once the register tree stands
# (flow/cts_macro_leaves.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# Fanout of the tree's nets
# Held while the tree is built, so that the nets into the leaf buffers stay short (CTS_TREE_FANOUT
# in flow/config.mk), and lifted again behind the tree (flow/cts_repair.tcl) before any repair of
# the data nets.
set_max_fanout $::env(CTS_TREE_FANOUT) [current_design]
