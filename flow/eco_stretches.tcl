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
# Loads over the limit get a repeater when their driver stands further than this, in um
set long_net_length 50.0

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

# Long nets that the routed repair left over the transition limit
# Write-data nets run up to 170 um down the channels between the line buffers to pins deep on
# the macros' edges, and a few repair buffers drive 120 to 190 um; behind drivers of 16 to 24
# fingers they read 100 to 240 ps at the far pin, at every corner alike, so the wire sets them.
# Each load over the limit whose driver stands further than the given length gets, with the
# other such loads of its net, a repeater halfway between the driver and them.
proc long_net_repeaters {file master length} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    report_check_types -max_slew -violators > $file
    set loads [dict create]
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        set net_name [get_full_name $net]
        if {![dict exists $loads $net_name] || $name ni [dict get $loads $net_name]} {
            dict lappend loads $net_name $name
        }
    }
    close $channel

    set added [dict create]
    set count 0
    dict for {net_name pins} $loads {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
            continue
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
            continue
        }
        lassign [[lindex $drivers 0] getAvgXY] found driver_x driver_y
        set terms {}
        set sum_x 0
        set sum_y 0
        foreach name $pins {
            set parts [split $name /]
            set inst [$block findInst [join [lrange $parts 0 end-1] /]]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm [lindex $parts end]]
            lassign [$iterm getAvgXY] found x y
            lappend terms $iterm
            incr sum_x $x
            incr sum_y $y
        }
        if {![llength $terms]} {
            continue
        }
        set load_x [expr {$sum_x / [llength $terms]}]
        set load_y [expr {$sum_y / [llength $terms]}]
        if {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($microns) < $length} {
            continue
        }
        set name long_repeater_$count
        incr count
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
        $buffer setPlacementStatus PLACED
        set beyond [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $beyond
        foreach iterm $terms {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $beyond
            $inst setDoNotTouch $kept
        }
        dict set added $name ""
    }
    puts "Long nets given a repeater: [dict size $added]"
    return $added
}
