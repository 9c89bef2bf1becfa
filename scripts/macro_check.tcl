# Macro legality: each macro fixed, inside the core, on the manufacturing grid with its pins on
# their layer's tracks, in an orientation its master allows, clear of the other macros and of the
# hard blockages and obstructions

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL macros: $message"
    exit 1
}

# Design
set database [env_or MACRO_DB ""]
if {$database eq "" || ![file readable $database]} {
    fail "no database (MACRO_DB)"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $database"
}
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set expected [env_or MACRO_COUNT 0]

proc um {value} {
    return [format %.3f [expr {double($value) / $::micron}]]
}

proc box_text {box} {
    return "([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]])"
}

proc overlap {a b} {
    return [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
        && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
}

# Tracks by layer, as sets of coordinates across the layer's direction
proc tracks {layer} {
    global block tracks
    set name [$layer getName]
    if {![info exists tracks($name)]} {
        set found [$block findTrackGrid $layer]
        set tracks($name) [dict create]
        if {$found ne "NULL"} {
            set lines [expr {[$layer getDirection] eq "HORIZONTAL" ? [$found getGridY] : [$found getGridX]}]
            foreach line $lines {
                dict set tracks($name) $line 1
            }
        }
    }
    return $tracks($name)
}

# Macros
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set misses {}
if {![llength $macros]} {
    fail "no macros in $database"
}
if {$expected && [llength $macros] != $expected} {
    lappend misses "[llength $macros] macros, $expected expected"
}

foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]

    # Placement status
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM FIXED LOCKED}} {
        lappend misses "$name is $status, not FIRM or FIXED"
    }

    # Core area
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misses "$name [box_text $box] leaves the core [box_text $core]"
    }

    # Manufacturing grid
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend misses "$name origin ([um $x] [um $y]) is off the [um $grid] um manufacturing grid"
    }

    # Orientation
    # A quarter turn would stand the pins across their layer's direction, so only the four
    # upright orientations count, each as the master's symmetry allows.
    set orient [$inst getOrient]
    set allowed [dict create R0 1 MX [$master getSymmetryX] MY [$master getSymmetryY] \
        R180 [expr {[$master getSymmetryX] && [$master getSymmetryY]}]]
    if {![dict exists $allowed $orient] || ![dict get $allowed $orient]} {
        lappend misses "$name orientation $orient is not allowed for [$master getName]"
    }

    # Pins on tracks
    set off {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
            } else {
                set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
            }
            if {![dict exists [tracks $layer] $centre]} {
                lappend off "[[$iterm getMTerm] getName] on [$layer getName] at [um $centre]"
            }
        }
    }
    if {[llength $off]} {
        lappend misses "$name has [llength $off] pins off their tracks, such as [join [lrange $off 0 2] {, }]"
    }
}

# Overlaps
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        if {[overlap [$first getBBox] [$second getBBox]]} {
            lappend misses "[$first getName] overlaps [$second getName]"
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [overlap [$first getBBox] [$blockage getBBox]]} {
            lappend misses "[$first getName] overlaps the blockage [box_text [$blockage getBBox]]"
        }
    }
    set layers [dict create]
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[overlap [$first getBBox] $shape]} {
            dict lappend layers [box_text $shape] [[$shape getTechLayer] getName]
        }
    }
    dict for {where names} $layers {
        lappend misses "[$first getName] overlaps the obstruction $where on [join $names { }]"
    }
}

# Verdict
foreach miss $misses {
    puts "FAIL macros: [string map {\\ {}} $miss]"
}
if {[llength $misses]} {
    exit 1
}
puts "PASS macros: [llength $macros] macros fixed in the core, upright, pins on tracks, clear of each other,\
 [llength [$block getBlockages]] blockages and [llength [$block getObstructions]] obstructions"
