# Routed demand at the receive buffers: nets that cross each buffer, its register column and the
# corridor under it, by layer, against the tracks there
#
# For each buffer a vertical cut line stands at its centre over its height (over the buffer), at
# the centre of the register column west of it over the same height (column), and at its centre
# from the macro row's halo to the buffer's foot (corridor). A net counts once on a layer where one
# of its wire segments on a horizontal layer crosses the line. Tracks are the cut's height over the
# layer's pitch, before power straps and pins take theirs; over the buffer, layers up to the
# macro's obstructions have none. Layers above the signal routing's top layer are left out.
# Writes one line per cut and layer, and fails if a buffer, the macro row or any routed wire is
# missing.

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc share {nets tracks} {
    if {$tracks > 0} {
        return [format "%.0f%%" [expr {100.0 * $nets / $tracks}]]
    }
    return "-"
}

proc fail {message} {
    puts "FAIL buffer crossings: $message"
    exit 1
}

if {![info exists ::env(CROSS_DB)] || ![file readable $::env(CROSS_DB)]} {
    fail "set CROSS_DB to a routed database"
}
read_db $::env(CROSS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set buffer_master [env_or CROSS_BUFFER fakeram7_64x256]
set row_master [env_or CROSS_ROW fakeram7_2048x39]
set halo [expr {round([env_or CROSS_HALO 2.0] * $micron)}]
set top_layer [$tech findLayer [env_or CROSS_TOP_LAYER M7]]
if {$top_layer eq "NULL"} {
    fail "no layer [env_or CROSS_TOP_LAYER M7]"
}
set top_level [$top_layer getRoutingLevel]

# Buffers west to east, the macro row's top, and the top of each buffer's obstructions
set buffers {}
set row_top 0
set obstruction_top 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $buffer_master} {
        set box [$inst getBBox]
        lappend buffers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        foreach obstruction [$master getObstructions] {
            set level [[$obstruction getTechLayer] getRoutingLevel]
            if {$level > $obstruction_top} {
                set obstruction_top $level
            }
        }
    } elseif {$name eq $row_master} {
        set top [[$inst getBBox] yMax]
        if {$top > $row_top} {
            set row_top $top
        }
    }
}
if {[llength $buffers] == 0} {
    fail "no $buffer_master in the design"
}
if {$row_top == 0} {
    fail "no $row_master in the design"
}
set buffers [lsort -integer -index 0 $buffers]
set core_west [[$block getCoreArea] xMin]

# Horizontal routing layers and their pitches
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
        && [$layer getRoutingLevel] <= $top_level} {
        dict set layers [$layer getName] [list [$layer getPitch] [$layer getRoutingLevel]]
    }
}

# Cuts: name, x, low y, high y, whether the buffer's obstructions lie under it
set cuts {}
set west $core_west
set index 0
foreach buffer $buffers {
    lassign $buffer x0 y0 x1 y1 name
    set centre [expr {($x0 + $x1) / 2}]
    lappend cuts [list "buffer $index over" $centre $y0 $y1 1]
    lappend cuts [list "buffer $index column" [expr {($west + $x0) / 2}] $y0 $y1 0]
    lappend cuts [list "buffer $index corridor" $centre [expr {$row_top + $halo}] $y0 0]
    set west $x1
    incr index
}

# Crossings, each net counted once a cut and layer
set crossed [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set routed 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
        continue
    }
    incr routed
    set seen [dict create]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {![dict exists $layers $layer]} {
                continue
            }
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            foreach cut $cuts {
                lassign $cut cut_name x low high
                if {[$shape xMin] < $x && [$shape xMax] > $x && $y >= $low && $y <= $high} {
                    dict set seen "$cut_name|$layer" 1
                }
            }
        }
    }
    foreach key [dict keys $seen] {
        dict incr crossed $key
    }
}
if {$routed == 0} {
    fail "no routed net in $::env(CROSS_DB)"
}
if {$unrouted > 0} {
    fail "$unrouted nets with two or more pins have no wire"
}

set out [open [env_or CROSS_REPORT /dev/stdout] w]
puts $out "# Routed nets across the receive buffers, by cut and horizontal layer"
puts $out "# database $::env(CROSS_DB); $routed routed nets; macro row top at [expr {double($row_top) / $micron}] um"
puts $out [format "%-20s %9s %15s %5s %5s %6s %6s" cut "x um" "y um" layer nets tracks share]
foreach cut $cuts {
    lassign $cut cut_name x low high over
    set total_nets 0
    set total_tracks 0
    dict for {layer entry} $layers {
        lassign $entry pitch level
        if {$over && $level <= $obstruction_top} {
            set tracks 0
        } else {
            set tracks [expr {($high - $low) / $pitch}]
        }
        set nets [expr {[dict exists $crossed "$cut_name|$layer"] ? [dict get $crossed "$cut_name|$layer"] : 0}]
        if {$nets == 0 && $tracks == 0} {
            continue
        }
        set share [share $nets $tracks]
        puts $out [format "%-20s %9.1f %7.1f-%-7.1f %5s %5d %6d %6s" $cut_name [expr {double($x) / $micron}] \
            [expr {double($low) / $micron}] [expr {double($high) / $micron}] $layer $nets $tracks $share]
        incr total_nets $nets
        incr total_tracks $tracks
    }
    puts $out [format "%-20s %9s %15s %5s %5d %6d %6s" $cut_name "" "" all $total_nets $total_tracks \
        [share $total_nets $total_tracks]]
}
close $out
