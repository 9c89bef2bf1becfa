# Scan chain stitching by location, run after the first global placement
#
# Each clock domain gets a share of the SCAN_CHAINS chains in proportion to its scan flops, at least
# one. A domain's flops are ordered along a Hilbert curve, the south strip's ahead of the north
# strip's, and cut into chains whose lengths differ by one at most. A chain stays in one domain, so it needs no lock-up latch.
# SDFH has QN only, so the data are inverted at every stage of a chain.
# Chain k runs from scan_in[k] to scan_out[k], domains taking chains in the order of their clocks'
# names, and the order is written to scan_chains.txt.

set block [ord::get_db_block]

proc clock_source {net} {
    # Port at the root of a clock net, through clock gates, buffers and inverters
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set inputs [lmap pin [$inst getITerms] {
                expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]}
            }]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL"} {
                set next [$clock_pin getNet]
            } elseif {[llength $inputs] == 1} {
                set next [[lindex $inputs 0] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

proc hilbert_index {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_scan"]
        $bterm connect $net
    }
    return [list $bterm $net]
}

# Scan flops by clock domain
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set size 1024
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan stitch: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set cell_x [expr {min($size - 1, int(double($x - [$die xMin]) / $span * $size))}]
    set cell_y [expr {min($size - 1, int(double($y - [$die yMin]) / $span * $size))}]
    # South strip first, so that a domain's order crosses the macro row once
    set group [$inst getGroup]
    set strip [expr {$group ne "NULL" && [string match north* [$group getName]] ? 1 : 0}]
    dict lappend domains $clock [list [expr {$strip * $size * $size + [hilbert_index $size $cell_x $cell_y]}] $inst]
}
set total 0
dict for {clock flops} $domains {
    incr total [llength $flops]
}
if {$total == 0} {
    error "scan stitch: no scan flops"
}

# Chains per domain, largest remainder
set chains $::env(SCAN_CHAINS)
set shares [dict create]
set given 0
dict for {clock flops} $domains {
    set share [expr {max(1, int(floor($chains * [llength $flops] / double($total))))}]
    dict set shares $clock $share
    incr given $share
}
while {$given < $chains} {
    set best ""
    dict for {clock flops} $domains {
        set load [expr {[llength $flops] / double([dict get $shares $clock])}]
        if {$best eq "" || $load > $best_load} {
            set best $clock
            set best_load $load
        }
    }
    dict incr shares $best
    incr given
}
if {$given > $chains} {
    error "scan stitch: [dict size $domains] clock domains need more than $chains chains"
}

# The constraints budget each chain's ports against its clock (SCAN_CHAIN_CLOCKS)
if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
    set split [lmap clock [lsort [dict keys $shares]] {list $clock [dict get $shares $clock]}]
    if {[join $split] ne [join $::env(SCAN_CHAIN_CLOCKS)]} {
        error "scan stitch: chains by clock are [join $split], the constraints expect $::env(SCAN_CHAIN_CLOCKS)"
    }
}

# Distance to the gap's north end, and the strip of a flop
source $::env(FLOORPLAN_DIR)/geometry.tcl
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan_gap gap_x0 gap_y0 gap_x1 gap_y1
set ::gap_point [list [expr {round(($gap_x0 + $gap_x1) / 2 * $dbu)}] [expr {round($gap_y1 * $dbu)}]]
proc gap_distance {inst} {
    lassign [$inst getLocation] x y
    lassign $::gap_point gap_x gap_y
    return [expr {abs($x - $gap_x) + abs($y - $gap_y)}]
}
proc is_north {inst} {
    set group [$inst getGroup]
    return [expr {$group ne "NULL" && [string match north* [$group getName]]}]
}

# Stitch
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Written by flow/scan_stitch.tcl: chain, clock, length, then the flops from scan_in to scan_out"
set chain 0
set tie_nets [dict create]
foreach clock [lsort [dict keys $domains]] {
    set flops [dict get $domains $clock]
    set ordered [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
    set count [dict get $shares $clock]
    set length [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $length / $count}]
        set last [expr {($part + 1) * $length / $count - 1}]
        set members [lrange $ordered $first $last]

        # A chain in the north strip starts and ends near the gap round the keep-out, where its
        # scan_in and scan_out cross the macro row: from the end of its stretch of the curve
        # nearer the gap it runs out over every second flop and back over the others.
        set head [lindex $members 0]
        set tail [lindex $members end]
        if {[is_north $head] && [is_north $tail]} {
            if {[gap_distance $tail] < [gap_distance $head]} {
                set members [lreverse $members]
            }
            set out {}
            set back {}
            foreach {first second} $members {
                lappend out $first
                if {$second ne ""} {
                    set back [linsert $back 0 $second]
                }
            }
            set members [concat $out $back]
        }
        lassign [port_net $block "scan_in\[$chain\]"] in_port previous

        foreach inst $members {
            set scan_in [$inst findITerm SI]
            set old [$scan_in getNet]
            if {$old ne "NULL"} {
                dict set tie_nets [$old getName] $old
                $scan_in disconnect
            }
            $scan_in connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The port's tie cell goes, and the chain's last QN drives the port
        lassign [port_net $block "scan_out\[$chain\]"] out_port old
        $out_port disconnect
        if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
            dict set tie_nets [$old getName] $old
        }
        $out_port connect $previous

        puts $report "chain $chain $clock [llength $members]"
        foreach inst $members {
            puts $report "  [$inst getName]"
        }
        incr chain
    }
}
close $report

# Ties left without loads
set removed 0
dict for {name net} $tie_nets {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
    }
    odb::dbNet_destroy $net
}

puts "Scan stitch: $total flops in $chain chains, $removed tie cells removed"
dict for {clock flops} $domains {
    puts "Scan stitch: $clock has [llength $flops] flops in [dict get $shares $clock] chains"
}

# Scan enable tree
# Ports get no buffer of their own (DONT_BUFFER_PORTS), and repair leaves a port's net as it is,
# so scan_en would drive every SE pin alone. A root buffer behind the pin makes the rest an inner
# net, which repair then buffers as a tree.
# It joins the south region, beside the pin.
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net scan_en -buffer_name scan_enable_root \
    -net_name scan_enable_tree
set south [$block findGroup south]
if {$south ne "NULL"} {
    foreach iterm [[$block findNet scan_en] getITerms] {
        $south addInst [$iterm getInst]
    }
}
puts "Scan stitch: scan_en drives a root buffer"

source [file join [file dirname [info script]] port_buffers.tcl]
