# Cells that repair puts over the macro row go to the strip of their driver
# Repair places a buffer between its pins, so on a net into a macro's write-data pins it can stand
# over the macro, nearer the south strip than the north one. Legalized there, it would carry its
# net across the row. Such a cell is moved to the edge of its driver's strip, or, behind a macro
# pin, of its loads' strip, and the legalizer then takes it from there.

source [file join [file dirname [info script]] gap_rows.tcl]

proc strip_of_term {term} {
    if {[catch {$term getInst} inst]} {
        set box [$term getBBox]
    } else {
        if {[[$inst getMaster] isBlock]} {
            return ""
        }
        set box [$inst getBBox]
    }
    return [side_of_point 0 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::keep_sides_moved {}
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$y <= $row_y0 || $y >= $row_y1 || ($x > $gap_x0 && $x < $gap_x1)} {
        continue
    }
    set side ""
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [concat [$net getITerms] [$net getBTerms]] {
            if {![catch {$other getInst} owner] && $owner eq $inst} {
                continue
            }
            set where [strip_of_term $other]
            if {$where eq ""} {
                continue
            }
            set driving [expr {[catch {$other getInst}] ? [$other getIoType] eq "INPUT" : [$other isOutputSignal]}]
            if {[$iterm isInputSignal] && $driving} {
                set side $where
            }
            dict incr votes $where
        }
    }
    if {$side eq "" && [dict size $votes]} {
        set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    if {$side eq ""} {
        continue
    }
    set height [$box dy]
    set target [expr {$side eq "north" ? $row_y1 + $height : $row_y0 - 2 * $height}]
    $inst setLocation [$box xMin] $target
    lappend ::keep_sides_moved [$inst getName]
    incr moved
}
puts "Keep sides: $moved cells moved off the macro row to their strip"

# A buffer or inverter whose chain starts across the row, and none of whose chain's ends stand on
# its own side, goes to the chain's side: repair estimates a wire into a channel round the macros,
# and can place a buffer or two of a chain on the far side of the row.
proc term_side {term} {
    if {[catch {$term getInst} owner]} {
        set box [$term getBBox]
    } else {
        if {[[$owner getMaster] isBlock]} {
            return ""
        }
        set box [$owner getBBox]
    }
    return [side_of_point 0 [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
proc repeater_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    return [list $input $output]
}
proc chain_start {inst} {
    # Side of the first cell ahead of the chain that is not a repeater
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [lindex [repeater_pins $inst] 0]
        if {$net eq ""} {
            return ""
        }
        set driver ""
        foreach other [concat [$net getITerms] [$net getBTerms]] {
            if {[catch {$other getInst} owner]} {
                if {[$other getIoType] eq "INPUT"} {
                    return [term_side $other]
                }
            } elseif {[$other isOutputSignal]} {
                set driver $owner
            }
        }
        # A crossing buffer drives the side in its name; the trunk's buffers start no chain
        if {$driver ne "" && [regexp {^crossing_.*_(north|south)$} [$driver getName] -> named]} {
            return $named
        }
        if {$driver ne "" && [regexp {^(crossing|clock_trunk)_} [$driver getName]]} {
            return ""
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return [expr {$driver eq "" ? "" : [term_side [lindex [$driver getITerms] 0]]}]
        }
        set inst $driver
    }
    return ""
}
proc chain_ends {inst} {
    # Sides of the ends of the chain below, through repeaters; a macro pin has none
    set sides {}
    set queue [list $inst]
    set seen 0
    while {[llength $queue] && $seen < 256} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr seen
        set net [lindex [repeater_pins $current] 1]
        if {$net eq ""} {
            continue
        }
        foreach other [concat [$net getITerms] [$net getBTerms]] {
            if {[catch {$other getInst} owner]} {
                lappend sides [term_side $other]
            } elseif {$owner ne $current && ![$other isOutputSignal]} {
                if {[is_repeater $owner]} {
                    lappend queue $owner
                } else {
                    lappend sides [term_side $other]
                }
            }
        }
    }
    return $sides
}
set crossed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || ![is_repeater $inst]} {
        continue
    }
    # The clock tree keeps its own places
    set output [lindex [repeater_pins $inst] 1]
    if {$output eq "" || [$output getSigType] eq "CLOCK" || [regexp {^(clkbuf|clkload|clock)_} [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set here [side_of_point 0 [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$here eq ""} {
        continue
    }
    set start [chain_start $inst]
    if {$start eq "" || $start eq $here || $here in [chain_ends $inst]} {
        continue
    }
    set height [$box dy]
    set target [expr {$start eq "north" ? $row_y1 + $height : $row_y0 - 2 * $height}]
    $inst setLocation [$box xMin] $target
    lappend ::keep_sides_moved [$inst getName]
    incr crossed
}
puts "Keep sides: $crossed repeaters moved to their chain's side of the row"

# Cells in the gap's rows belong to the nets that cross there. A cell that stands in them with
# every end of its chain on one side goes to that side: the placer and repair put buffers of nets
# into the macros' deep write pins there, whose wires then ran down the gap and back up to the
# channel's mouth (1,108 such cells on one run, the worst write path 300 um longer for it).
set gapped 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$y <= $row_y0 || $y >= $row_y1 || $x <= $gap_x0 || $x >= $gap_x1} {
        continue
    }
    if {[regexp {^(crossing|clock_trunk|tie|clkbuf|clkload|clock)_} [$inst getName]]} {
        continue
    }
    if {[is_repeater $inst]} {
        set output [lindex [repeater_pins $inst] 1]
        if {$output eq "" || [$output getSigType] eq "CLOCK"} {
            continue
        }
        set sides [concat [chain_start $inst] [chain_ends $inst]]
    } else {
        set sides {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [concat [$net getITerms] [$net getBTerms]] {
                if {![catch {$other getInst} owner] && $owner eq $inst} {
                    continue
                }
                # A crossing buffer counts for the side in its name, so that a cell between
                # a crossing and the far side's loads stays where it joins both
                if {![catch {$other getInst} owner] && [regexp {^crossing_.*_(north|south)$} [$owner getName] -> named]} {
                    lappend sides $named
                    continue
                }
                lappend sides [term_side $other]
            }
        }
    }
    set sides [lsort -unique [lsearch -all -inline -not -exact $sides ""]]
    if {[llength $sides] != 1} {
        continue
    }
    set height [$box dy]
    set target [expr {$sides eq "north" ? $row_y1 + $height : $row_y0 - 2 * $height}]
    $inst setLocation [$box xMin] $target
    lappend ::keep_sides_moved [$inst getName]
    incr gapped
}
puts "Keep sides: $gapped cells moved out of the gap's rows to their side"

# A cell outside the gap whose nets reach both strips goes into the gap's rows. Setup repair moves cells along late paths, and moved an inverter fed by the
# south side of one crossing and feeding the north strip to the row's north edge, where the net
# that feeds it crossed the row.
set bridged 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$y > $row_y0 && $y < $row_y1 && $x > $gap_x0 && $x < $gap_x1} {
        continue
    }
    # Nets of more than 64 pins are trees that repair has yet to build, and cross only by their buffers
    set sides {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 64} {
            continue
        }
        foreach other [concat [$net getITerms] [$net getBTerms]] {
            if {![catch {$other getInst} owner] && $owner eq $inst} {
                continue
            }
            if {![catch {$other getInst} owner] && [regexp {^crossing_.*_(north|south)$} [$owner getName] -> named]} {
                lappend sides $named
                continue
            }
            lappend sides [term_side $other]
        }
    }
    lappend sides [side_of_point 0 $y]
    if {"north" ni $sides || "south" ni $sides} {
        continue
    }
    # A free site of the gap's rows on the cell's side of the keep-out, fixed there, since the
    # legalizer pushed a cell left at the rows' edge back out of them
    # The gap's rows belong to no placement region
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
    place_in_gap $inst [expr {$y >= $row_y1 ? "north" : "south"}]
    lappend ::keep_sides_moved [$inst getName]
    incr bridged
}
puts "Keep sides: $bridged cells that joined both strips moved into the gap's rows"
