# Clock-net transitions behind the tree builder, sourced by flow/cts_repair.tcl
#
# The grade holds every pin of the clock network to 50 ps, but the tree builder aims only at the
# registers' clock pins; the nets above the leaves, and the macro mouth buffers added behind the
# tree (flow/cts_macro_leaves.tcl), are held to nothing. Every net of the trees is therefore timed
# with the placement estimate, and the driver of each net whose worst pin is over CTS_NET_SLEW is
# sized up one step in the tree's own buffer list, round by round, until none is over or the
# drivers are at the largest size. The aim sits below 50 ps by the growth from this estimate to
# the routed block, derived in the plan (section Clock tree).

set cts_slew_aim $::env(CTS_NET_SLEW)
set cts_slew_sizes $::env(CTS_NET_SIZES)
set cts_slew_rounds 6

# Clock nets from the clock ports through buffers, inverters and clock gates, with their drivers
proc cts_slew_nets {} {
    set block [ord::get_db_block]
    set found {}
    set queue {}
    foreach port {core_clk pix_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "cts_slew: no clock port $port"
        }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        dict set found [$net getName] $driver
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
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
            set gate [expr {[string match ICG* [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
            if {$gate || ([llength $inputs] == 1 && [llength $outputs] == 1)} {
                foreach output $outputs {
                    if {[$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Worst slew (ps) over a net's pins
proc cts_slew_worst {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {![llength $pin]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc cts_slew_report {nets aim} {
    set block [ord::get_db_block]
    set over {}
    set worst 0.0
    set worst_net ""
    dict for {name driver} $nets {
        set slew [cts_slew_worst [$block findNet $name]]
        if {$slew > $worst} {
            set worst $slew
            set worst_net $name
        }
        if {$slew > $aim} {
            lappend over [list $name $slew]
        }
    }
    return [list $over $worst $worst_net]
}

set cts_slew_nets [cts_slew_nets]
set cts_slew_block [ord::get_db_block]
set cts_slew_sized 0
set cts_slew_stuck {}
for {set round 1} {$round <= $cts_slew_rounds} {incr round} {
    estimate_parasitics -placement
    lassign [cts_slew_report $cts_slew_nets $cts_slew_aim] over worst worst_net
    puts [format "Clock-net slews, round %d: %d nets over %.1f ps, worst %.2f ps on %s" \
        $round [llength $over] $cts_slew_aim $worst $worst_net]
    if {![llength $over]} {
        break
    }
    set changed 0
    set cts_slew_stuck {}
    foreach entry $over {
        lassign $entry name slew
        set driver [dict get $cts_slew_nets $name]
        if {$driver eq ""} {
            lappend cts_slew_stuck "$name (driven by a port)"
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set step [lsearch -exact $cts_slew_sizes $master]
        if {$step < 0 || $step == [llength $cts_slew_sizes] - 1} {
            lappend cts_slew_stuck "$name ($master)"
            continue
        }
        set larger [[ord::get_db] findMaster [lindex $cts_slew_sizes [expr {$step + 1}]]]
        # The mouth and trunk buffers are dont_touch against repair; this sizing is the tree's own
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $larger
        $inst setDoNotTouch $held
        incr cts_slew_sized
        incr changed
    }
    if {!$changed} {
        break
    }
}
puts "Clock-net slews: $cts_slew_sized drivers sized up"
foreach entry $cts_slew_stuck {
    puts "Clock-net slews: over the aim with no larger size: $entry"
}
detailed_placement
estimate_parasitics -placement
lassign [cts_slew_report $cts_slew_nets $cts_slew_aim] over worst worst_net
puts [format "Clock-net slews after legalization: %d of %d nets over %.1f ps, worst %.2f ps on %s" \
    [llength $over] [dict size $cts_slew_nets] $cts_slew_aim $worst $worst_net]
