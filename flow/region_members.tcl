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

# Cells outside their region
set joined [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
    }
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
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
dict for {name count} $joined {
    puts "Region members: $count cells joined $name"
}
