# Repaired cells join the placement region they stand nearest
#
# The regions cover both strips, and the legalizer moves each cell into its group's region. Buffers
# that repair adds join no group, or the group of a cell that they drive from across the macro row,
# so the legalizer would move them: on trial runs up to 483 um without a group and 250 um with the
# wrong one. Each placed cell whose centre is outside its group's region, or that has no group,
# joins the region nearest to its centre, the one it stands in if any. That also holds for the few
# cells of a unit that repair moves across the macro row, next to their loads: sent back, they
# cost a trial run 80 ps.

set block [ord::get_db_block]

# Region boxes
set boxes {}
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
}
if {![llength $boxes]} {
    return
}

# The macro row's span
set row_low ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getHeight] > 100 * [$block getDbUnitsPerMicron]} {
        set bounds [$inst getBBox]
        set row_low [expr {$row_low eq "" ? [$bounds yMin] : min($row_low, [$bounds yMin])}]
        set row_high [$bounds yMax]
    }
}

# Group of the cell that drives an input of this one, else of most of its loads
proc neighbour_group {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[$other getInst] getGroup] ne "NULL"} {
                return [[$other getInst] getGroup]
            }
        }
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {$group ne "NULL" && [$other getInst] ne $inst} {
                dict incr votes [$group getName]
            }
        }
    }
    if {![dict size $votes]} {
        return ""
    }
    return [[ord::get_db_block] findGroup [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
}

# Cells outside their region
# Repair puts buffers beside the macros' pins, inside the row's span, where the nearest strip can
# be the far one: a buffer on a write-data net 40 um above a macro's base would go south and make
# its net cross the row. Such a cell joins the strip of its driver, or of its loads.
set joined [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    if {$row_low ne "" && $y > $row_low && $y < $row_high} {
        set group [neighbour_group $inst]
        if {$group ne "" && $group ne [$inst getGroup]} {
            if {[$inst getGroup] ne "NULL"} {
                [$inst getGroup] removeInst $inst
            }
            $group addInst $inst
            dict incr joined [$group getName]
        }
        if {$group ne ""} {
            continue
        }
    }
    if {$pass} {
        continue
    }
    set nearest ""
    foreach box $boxes {
        lassign $box x0 y0 x1 y1 group
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $group
            set best $distance
        }
    }
    set group [$inst getGroup]
    if {$group eq $nearest} {
        continue
    }
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
    $nearest addInst $inst
    dict incr joined [$nearest getName]
}
}
dict for {name count} $joined {
    puts "Region members: $count cells joined $name"
}
