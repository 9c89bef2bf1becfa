# Transitions on the routed block, by the threshold voltage of their drivers
# Pins left over the limit after routing sit on long wires or on wires that lead round crowded
# rows, which a margin at placement cannot foresee. A driver of the same size in a lower
# threshold voltage has the same footprint and pins, so it is swapped in place and no wire
# changes. A swap that makes a hold check worse and leaves it within the hold margin is taken back.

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

# Worst slack of the paths through any pin of a cell
proc worst_slack_of {cell property} {
    set worst INF
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin $property]
        if {$slack ne "INF" && $slack ne "" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Cells of the scan_en tree (flow/repair_limits.tcl builds it and holds it dont_touch)
# Both modes hold scan_en by case analysis (func at 0, shift at 1), so sign-off times no path
# through the tree, and the hold guard below does not apply to it. With the case lifted here, the
# flow reads hold on the tree from the pixel clock's input delay into core-clock registers, a path
# that neither mode times: 145 ps short on the layout with the receive buffers along the north
# edge, where the guard then kept the tree's root a BUFx2 in RVT and its 56 um net at 82 ps.
proc scan_enable_cells {} {
    lassign [scan_enable_tree] nets cells
    set members [dict create]
    foreach name $cells {
        dict set members $name 1
    }
    return $members
}

proc swap_slew_drivers {file hold_margin} {
    set swapped 0
    set kept 0
    set tree [scan_enable_cells]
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
            # The scan_en tree is dont_touch against setup repair; a swap in place keeps it as built
            set kept_touch [[[ord::get_db_block] findInst $name] isDoNotTouch]
            if {$kept_touch} {
                unset_dont_touch $cell
            }
            set hold_before [worst_slack_of $cell slack_min]
            replace_cell $cell $lower
            set hold [worst_slack_of $cell slack_min]
            if {![dict exists $tree $name] && $hold ne "INF" && $hold < $hold_margin
                && ($hold_before eq "INF" || $hold < $hold_before)} {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                incr kept
            } else {
                incr swapped
            }
            if {$kept_touch} {
                set_dont_touch $cell
            }
        }
    }
    puts "Transition drivers swapped to a lower threshold voltage: $swapped, kept for hold: $kept"
}

# Transitions left after the swaps, by the size of their drivers
# The wires that remain over the limit run 100 um on average, 92% of it on M5 to M7, behind
# drivers of two to three fingers. Each such driver takes the next drive of its family and only
# these cells move in legalization; the nets on them are routed again.
proc larger_size {master} {
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> family drive finish suffix]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells -quiet */${family}x*${suffix}] {
        set name [get_property $cell name]
        if {![regexp "^${family}x(\\d+)(f?)${suffix}\$" $name -> size]} {
            continue
        }
        if {$size > $drive && ($best eq "" || $size < $best_drive)} {
            set best $name
            set best_drive $size
        }
    }
    return $best
}

proc size_slew_drivers {file hold_margin} {
    set block [ord::get_db_block]
    set changed [dict create]
    set tree [scan_enable_cells]
    foreach name [slew_violators $file] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set in_tree [dict exists $tree $name]
        if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]
            || [[[$block findInst $name] getMaster] isBlock]
            || ([[$block findInst $name] isDoNotTouch] && !$in_tree)} {
            continue
        }
        set larger [larger_size $master]
        if {$larger eq ""} {
            continue
        }
        set setup_before [worst_slack_of $cell slack_max]
        set hold_before [worst_slack_of $cell slack_min]
        if {$in_tree} {
            unset_dont_touch $cell
        }
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
        set hold [worst_slack_of $cell slack_min]
        set setup [worst_slack_of $cell slack_max]
        if {(!$in_tree && $hold ne "INF" && $hold < $hold_margin && ($hold_before eq "INF" || $hold < $hold_before))
            || (!$in_tree && $setup ne "INF" && $setup < 0 && ($setup_before eq "INF" || $setup < $setup_before))} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        } else {
            dict set changed $name $master
        }
        if {$in_tree} {
            set_dont_touch $cell
        }
    }
    if {![dict size $changed]} {
        return
    }

    place_and_route_cells $changed
    puts "Transition drivers sized up: [dict size $changed]"

    # A sized cell on a net that the router could not close goes back to its size
    for {set attempt 0} {$attempt < 2} {incr attempt} {
        set failing [route_violations]
        if {![llength $failing]} {
            break
        }
        set undone [dict create]
        dict for {name master} $changed {
            set inst [$block findInst $name]
            set hit [expr {$name in $failing}]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [string map {\\ {}} [[$iterm getNet] getName]] in $failing} {
                    set hit 1
                }
            }
            if {$hit} {
                set kept_touch [$inst isDoNotTouch]
                if {$kept_touch} {
                    unset_dont_touch [get_cells $name]
                }
                replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
                if {$kept_touch} {
                    set_dont_touch [get_cells $name]
                }
                dict set undone $name $master
                dict unset changed $name
            }
        }
        puts "Sized drivers taken back beside routing violations: [dict size $undone]"
        if {![dict size $undone]} {
            break
        }
        place_and_route_cells $undone
    }
}

# Violations of the last detailed route, as names of nets and cells
proc route_violations {} {
    set channel [open $::env(REPORTS_DIR)/5_eco_drc.rpt r]
    set names {}
    foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} [read $channel]] {
        lappend names [string map {\\ {}} $name]
    }
    close $channel
    return [lsort -unique $names]
}

# Legalize the given cells alone, with a site free on each side, and route their nets again
proc place_and_route_cells {cells} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set_placement_padding -instances [get_cells [dict keys $cells]] -left 1 -right 1
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    # Fillers keep clear of a padded cell, and the sites left empty beside it cut the n-well of
    # its row (sign-off's tap and well checks failed on 16 cells), so the padding ends here
    set_placement_padding -instances [get_cells [dict keys $cells]] -left 0 -right 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set touched 0
    dict for {name master} $cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
    puts "Nets routed again: $touched"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -verbose 1
}
