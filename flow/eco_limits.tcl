# Transitions on the routed block, by the threshold voltage of their drivers
# Most pins over the limit sit in the rows under the receive buffers, on wires that lead three to
# five times their bounding box round the crowded rows. A driver of the same size in a lower
# threshold voltage has the same footprint and pins, so it is swapped in place and no wire
# changes. A swap that leaves a hold check within the hold margin is taken back.

proc lower_vt {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            set name [string range $master 0 end-[string length $from]]$to
            set cell [get_lib_cells -quiet */$name]
            if {[llength $cell]} {
                return [lindex $cell 0]
            }
        }
    }
    return ""
}

proc slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set drivers [dict create]
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    close $channel
    return [dict keys $drivers]
}

proc swap_slew_drivers {file hold_margin} {
    set swapped 0
    set kept 0
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach name [slew_violators $file.$pass] {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
                continue
            }
            set lower [lower_vt $master]
            if {$lower eq ""} {
                continue
            }
            replace_cell $cell $lower
            set hold INF
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set slack [get_property $pin slack_min]
                if {$slack ne "INF" && $slack ne "" && ($hold eq "INF" || $slack < $hold)} {
                    set hold $slack
                }
            }
            if {$hold ne "INF" && $hold < $hold_margin} {
                replace_cell $cell [get_property [get_lib_cells */$master] name]
                incr kept
            } else {
                incr swapped
            }
        }
    }
    puts "Transition drivers swapped to a lower threshold voltage: $swapped, kept for hold: $kept"
}
