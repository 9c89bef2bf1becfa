# Output ports behind the crossing buffers, repeated on the routed block
#
# Fourteen scan outputs leave their chains in the north strip, cross the macro row by the gap's
# buffers and ran 140 to 213 um from the far crossing buffer to their pin at the south edge. They
# stayed over the transition limit through every repair of the release 1.1 layout, at all three
# corners alike (137 ps at SS and 129 ps at FF on scan_out[14]), so the wire and not the cell sets
# them. The far buffer is dont_touch and DONT_BUFFER_PORTS leaves port nets alone, so no repair
# repeats that wire. Each output whose single driver stands further than stretch_length from its
# pin gets a repeater halfway along its way. The procedure returns the new cells, for
# place_and_route_cells (flow/eco_limits.tcl).

# Output ports whose single driver stands further than this from the pin, in um
set stretch_length 100.0

proc port_repeaters {master length} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set added [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
            continue
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
            continue
        }
        lassign [[lindex $drivers 0] getAvgXY] found driver_x driver_y
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set dx [expr {abs($pin_x - $driver_x)}]
        set dy [expr {abs($pin_y - $driver_y)}]
        if {($dx + $dy) / double($microns) <= $length} {
            continue
        }
        # Halfway along the way that runs across the rows first (down the gap, then along the
        # strip to the pin)
        set half [expr {($dx + $dy) / 2.0}]
        if {$half <= $dy} {
            set x $driver_x
            set y [expr {$driver_y + ($pin_y > $driver_y ? $half : -$half)}]
        } else {
            set x [expr {$driver_x + ($pin_x > $driver_x ? 1 : -1) * ($half - $dy)}]
            set y $pin_y
        }
        # The far crossing buffer is dont_touch, so the repeater is wired here: it takes the
        # port's net, and the driver gets a new one (its dont_touch is lifted for the rewiring)
        set name port_repeater_[string map {[ _ ] _} [$bterm getName]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set feed [odb::dbNet_create $block ${name}_net]
        set driver [lindex $drivers 0]
        set kept [[$driver getInst] isDoNotTouch]
        [$driver getInst] setDoNotTouch 0
        $driver disconnect
        $driver connect $feed
        [$driver getInst] setDoNotTouch $kept
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        dict set added $name ""
    }
    puts "Output ports given a repeater: [dict size $added]"
    return $added
}
