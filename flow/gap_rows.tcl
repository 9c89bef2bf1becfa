# Cell rows of the gap round the keep-out, and the macro row's span

source $::env(FLOORPLAN_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::floorplan_row {expr {round($value * $dbu)}}] row_x0 ::crossing_row_y0 row_x1 ::crossing_row_y1
set row_y0 $::crossing_row_y0
set row_y1 $::crossing_row_y1
lassign [lmap value $::floorplan_gap {expr {round($value * $dbu)}}] gap_x0 gap_y0 gap_x1 gap_y1
lassign [lmap value $::floorplan_keepout {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1

proc side_of_point {x y} {
    if {$y > $::crossing_row_y1} {
        return north
    } elseif {$y < $::crossing_row_y0} {
        return south
    }
    return ""
}

proc side_of_iterm {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return ""
    }
    set box [$inst getBBox]
    return [side_of_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc side_of_bterm {bterm} {
    set box [$bterm getBBox]
    return [side_of_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free sites in the gap's rows, nearest the keep-out first
# Each side holds a list of rows {y origin_x sites step {occupied intervals}}.
set site_rows {north {} south {}}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $gap_x0 || [$box xMax] > $gap_x1} {
        continue
    }
    if {[$box yMin] >= $keep_y1 && [$box yMax] <= $row_y1} {
        set side north
        set distance [expr {[$box yMin] - $keep_y1}]
    } elseif {[$box yMax] <= $keep_y0 && [$box yMin] >= $row_y0} {
        set side south
        set distance [expr {$keep_y0 - [$box yMax]}]
    } else {
        continue
    }
    dict lappend site_rows $side [list $distance $row]
}
foreach side {north south} {
    dict set site_rows $side [lmap entry [lsort -integer -index 0 [dict get $site_rows $side]] {lindex $entry 1}]
    if {![llength [dict get $site_rows $side]]} {
        error "crossing buffers: no cell rows in the gap $side of the keep-out"
    }
}
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1 || [$box yMax] <= $gap_y0 || [$box yMin] >= $gap_y1} {
        continue
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc place_in_gap {inst side} {
    upvar 1 site_rows site_rows taken taken
    set width [[$inst getMaster] getWidth]
    foreach row [dict get $site_rows $side] {
        set box [$row getBBox]
        set y [$box yMin]
        set step [$row getSpacing]
        set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        # From the row's middle outwards, so that the gap's two sides share the load
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set sites [expr {([$box xMax] - [$box xMin]) / $step}]
        for {set offset 0} {$offset < $sites} {incr offset} {
            set shift [expr {($offset % 2 ? -1 : 1) * (($offset + 1) / 2) * $step}]
            set x [expr {[$box xMin] + (($middle - [$box xMin] + $shift) / $step) * $step}]
            if {$x < [$box xMin] || $x + $width > [$box xMax]} {
                continue
            }
            set free 1
            foreach span $used {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                dict lappend taken $y [list $x [expr {$x + $width}]]
                return
            }
        }
    }
    error "crossing buffers: the gap $side of the keep-out is full"
}

