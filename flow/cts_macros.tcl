# Macro clock pins, ahead of the clock tree
# Each macro clock pin is 25 fF, so it gets a buffer of its own at its mouth. The tree builder then
# balances that buffer as a branch of the register tree, so each macro is clocked with the
# registers that write it, and no separate macro tree is built.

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

set macro_clock_buffer BUFx4_ASAP7_75t_R
set microns [$block getDbUnitsPerMicron]
set count 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]

    # Just outside the pin's edge of the macro; legalization moves it into the nearest row.
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {([$box xMin] - 1.0 * $microns) / $microns}]
    } else {
        set x [expr {([$box xMax] + 1.0 * $microns) / $microns}]
    }
    set y [expr {double($pin_y) / $microns}]

    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [list [$inst getName]/clk] \
        -location [list $x $y] \
        -buffer_name clock_mouth_$name \
        -net_name clock_mouth_$name]
    incr count
}

detailed_placement
set_dont_touch [get_cells clock_mouth_*]
puts "Macro clock buffers: $count"
