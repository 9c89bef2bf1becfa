# Leaf buffers of the macro clock pins, behind the register tree
# Each macro clock pin (25 fF) gets a buffer of its own at its mouth. The buffer is a copy of the
# nearest register leaf buffer of the same clock and hangs on that buffer's input, so the macro is
# clocked at the same level of the tree as the registers around its mouth, which write it.

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc leaf_nets_of {net_name} {
    # Buffers of the tree under one clock source net, the trunk's included, that drive registers
    set found {}
    set queue [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match clkbuf_* [$inst getName]] && ![string match clock_trunk_* [$inst getName]]} {
                continue
            }
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            set below [$output getNet]
            set registers 0
            foreach load [$below getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                    set registers 1
                    break
                }
            }
            if {$registers} {
                lappend found $inst
            }
            lappend queue $below
        }
    }
    return $found
}

set count 0
set leaves [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry macro_name source_name
    if {![dict exists $leaves $source_name]} {
        dict set leaves $source_name [leaf_nets_of $source_name]
    }
    set macro [$block findInst $macro_name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]

    # Mouth: beside the pin, outside the macro; legalization takes it to the nearest row.
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $microns}]
    } else {
        set x [expr {[$box xMax] + $microns}]
    }
    set y $pin_y

    set nearest ""
    foreach leaf [dict get $leaves $source_name] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "cts_macro_leaves: no leaf buffer under $source_name for $macro_name"
    }
    set parent ""
    foreach iterm [$nearest getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set parent [$iterm getNet]
        }
    }

    set name "clock_mouth_[string map {. _ [ _ ] _ \\ {}} $macro_name]"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    # A net named as its cell breaks Verilog readers
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $pin connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr count
}

global_connect
detailed_placement
set_dont_touch [get_cells clock_mouth_*]
puts "Macro clock leaf buffers: $count"
