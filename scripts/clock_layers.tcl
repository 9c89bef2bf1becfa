# Routing layers of the clock trees: wire length by layer of the leaf and the non-leaf nets

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc lookup {dictionary args} {
    set default [lindex $args end]
    set keys [lrange $args 0 end-1]
    if {[dict exists $dictionary {*}$keys]} {
        return [dict get $dictionary {*}$keys]
    }
    return $default
}

proc fail {message} {
    puts "FAIL clock layers: $message"
    exit 1
}

# Design
if {[info exists ::env(CLOCK_DB)]} {
    if {![file readable $::env(CLOCK_DB)]} {
        fail "no database $::env(CLOCK_DB)"
    }
    read_db $::env(CLOCK_DB)
} elseif {[info exists ::env(CLOCK_DEF)]} {
    foreach lef [env_or CLOCK_LEFS ""] {
        read_lef $lef
    }
    if {![file readable $::env(CLOCK_DEF)]} {
        fail "no DEF $::env(CLOCK_DEF)"
    }
    read_def $::env(CLOCK_DEF)
} else {
    fail "set CLOCK_DB, or CLOCK_DEF and CLOCK_LEFS"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design was read"
}
set micron [$block getDbUnitsPerMicron]
set ports [env_or CLOCK_PORTS "core_clk pix_clk"]
set trunk_layers [env_or CLOCK_LAYERS "M6 M7"]

# A non-leaf net must run on the trunk layers apart from vias and pin access, so any other wire fails
# unless it lies within 0.5 um of one of the net's pins. The router's access wire reached 0.42 um
# from the pin on the routed block (M5) and 0.29 um on the gcd runs.
set access_window [expr {round([env_or CLOCK_PIN_ACCESS 0.5] * $micron)}]

set gate_patterns [env_or CLOCK_GATES "ICG*"]

proc is_gate {master} {
    foreach pattern $::gate_patterns {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Output pins that carry on a clock arriving at an input pin, or none for a sink. Buffers and
# inverters have one signal input and one output, and clock gates pass their clock pin.
proc clock_outputs {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return {}
    }
    set inputs {}
    set outputs {}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        switch [[$pin getMTerm] getIoType] {
            INPUT {lappend inputs $pin}
            OUTPUT {lappend outputs $pin}
        }
    }
    if {[is_gate $master] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        return $outputs
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return $outputs
    }
    return {}
}

# Clock trees from the ports
set nets {}
foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name [$net getName]
        if {[dict exists $nets $name]} {
            continue
        }
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set outputs [clock_outputs $iterm]
            if {![llength $outputs]} {
                incr sinks
            }
            foreach output $outputs {
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        dict set nets $name [list $net $port [expr {$sinks > 0 ? "leaf" : "non-leaf"}] $sinks]
    }
}

# Distance a shape reaches beyond the nearest of the net's pins
proc reach {shape pins} {
    set nearest ""
    foreach box $pins {
        lassign $box x0 y0 x1 y1
        set beyond [tcl::mathfunc::max 0 [expr {$x0 - [$shape xMin]}] [expr {$y0 - [$shape yMin]}] \
            [expr {[$shape xMax] - $x1}] [expr {[$shape yMax] - $y1}]]
        if {$nearest eq "" || $beyond < $nearest} {
            set nearest $beyond
        }
    }
    return $nearest
}

# Wire length by layer
set length [dict create]
set access [dict create]
set vias [dict create]
set farthest_access 0
set off_trunk {}
set unrouted {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
dict for {name entry} $nets {
    lassign $entry net port class sinks
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set pins [lmap pin [concat [$net getITerms] [$net getBTerms]] {
        set box [$pin getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set stray [dict create]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            if {[$shape isVia]} {
                dict incr vias $class
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set microns [expr {double([$shape getLength]) / $micron}]
            dict set length $class $layer [expr {[lookup $length $class $layer 0.0] + $microns}]
            if {$layer in $trunk_layers} {
                continue
            }
            set beyond [reach $shape $pins]
            if {$beyond <= $access_window} {
                dict set access $class $layer [expr {[lookup $access $class $layer 0.0] + $microns}]
                if {$class eq "non-leaf" && $beyond > $farthest_access} {
                    set farthest_access $beyond
                }
            } elseif {$class eq "non-leaf"} {
                dict set stray $layer [expr {[lookup $stray $layer 0.0] + $microns}]
            }
        }
    }
    if {[dict size $stray]} {
        lappend off_trunk [list $name $port $stray]
    }
}

# Report
set lines {}
set leaf_count [llength [lmap {name entry} $nets {expr {[lindex $entry 2] eq "leaf" ? 1 : [continue]}}]]
set non_leaf_count [expr {[dict size $nets] - $leaf_count}]
lappend lines "clock ports: $ports"
lappend lines "clock nets: [dict size $nets], $non_leaf_count non-leaf, $leaf_count leaf, [llength $unrouted] without wires"
lappend lines "trunk layers: $trunk_layers; pin access: other layers within [expr {double($access_window) / $micron}] um of a pin"
set routed_total 0.0
set trunk_total 0.0
foreach class {non-leaf leaf} {
    set layers [lsort -dictionary [dict keys [lookup $length $class {}]]]
    set total 0.0
    foreach layer $layers {
        set total [expr {$total + [dict get $length $class $layer]}]
    }
    lappend lines ""
    lappend lines [format "%s nets: %.1f um of wire, %d vias" [expr {$class eq "leaf" ? "Leaf" : "Non-leaf"}] \
        $total [lookup $vias $class 0]]
    lappend lines [format "  %-5s %12s %7s %14s" layer wire share "pin access"]
    foreach layer $layers {
        set microns [dict get $length $class $layer]
        set near [lookup $access $class $layer 0.0]
        lappend lines [format "  %-5s %9.1f um %6.1f%% %11.1f um" $layer $microns \
            [expr {$total > 0 ? 100.0 * $microns / $total : 0.0}] $near]
        if {$class eq "non-leaf"} {
            set routed_total [expr {$routed_total + $microns - $near}]
            if {$layer in $trunk_layers} {
                set trunk_total [expr {$trunk_total + $microns}]
            }
        }
    }
}
set share [expr {$routed_total > 0 ? 100.0 * $trunk_total / $routed_total : 0.0}]
set trunk_names [join $trunk_layers " and "]

lappend lines ""
lappend lines [format "Non-leaf pin access reaches %.3f um from a pin at most" [expr {double($farthest_access) / $micron}]]
lappend lines [format "Non-leaf wire beyond pin access on %s: %.1f%%" $trunk_names $share]
lappend lines "Non-leaf nets with wire off $trunk_names beyond pin access: [llength $off_trunk]"
set strays {}
foreach item [lsort -index 0 -dictionary $off_trunk] {
    lassign $item name port stray
    set total 0.0
    set parts {}
    foreach layer [lsort -dictionary [dict keys $stray]] {
        set total [expr {$total + [dict get $stray $layer]}]
        lappend parts [format "%s %.1f um" $layer [dict get $stray $layer]]
    }
    set text [format "%s (%s) has %.1f um off %s: %s" $name $port $total $trunk_names [join $parts ", "]]
    lappend lines "  $text"
    lappend strays $text
}

set misses {}
if {[llength $unrouted]} {
    lappend misses "[llength $unrouted] clock nets have no wires, such as [lindex $unrouted 0]"
}
if {$non_leaf_count == 0} {
    lappend misses "no non-leaf clock nets"
} elseif {$routed_total <= 0} {
    lappend misses "the non-leaf nets have no wires beyond pin access"
}
lappend misses {*}$strays

lappend lines ""
if {[llength $misses]} {
    foreach miss $misses {
        lappend lines "FAIL clock layers: $miss"
    }
} else {
    lappend lines [format "PASS clock layers: every non-leaf net is on %s apart from vias and pin access within %g um of a pin (%.1f%%)" \
        $trunk_names [expr {double($access_window) / $micron}] $share]
}
set text [join $lines "\n"]
puts $text
if {[info exists ::env(CLOCK_REPORT)]} {
    set channel [open $::env(CLOCK_REPORT) w]
    puts $channel $text
    close $channel
}
if {[llength $misses]} {
    exit 1
}
