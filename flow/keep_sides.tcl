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
    incr moved
}
puts "Keep sides: $moved cells moved off the macro row to their strip"

# A cell whose driver stands across the row and none of whose loads stand on its own side goes to
# its driver's side: repair estimates a wire into a channel round the macros, and can place a buffer
# on the far side of the row.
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
set crossed 0
for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set here [side_of_point 0 [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$here eq ""} {
            continue
        }
        set driver_side ""
        set own_loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [concat [$net getITerms] [$net getBTerms]] {
                if {![catch {$other getInst} owner] && $owner eq $inst} {
                    continue
                }
                set where [term_side $other]
                set driving [expr {[catch {$other getInst}] ? [$other getIoType] eq "INPUT" : [$other isOutputSignal]}]
                if {[$iterm isInputSignal] && $driving} {
                    set driver_side $where
                } elseif {[$iterm isOutputSignal] && !$driving && $where eq $here} {
                    incr own_loads
                }
            }
        }
        if {$driver_side eq "" || $driver_side eq $here || $own_loads} {
            continue
        }
        set height [$box dy]
        set target [expr {$driver_side eq "north" ? $row_y1 + $height : $row_y0 - 2 * $height}]
        $inst setLocation [$box xMin] $target
        incr changed
    }
    incr crossed $changed
    if {!$changed} {
        break
    }
}
puts "Keep sides: $crossed cells moved to their driver's side of the row"
