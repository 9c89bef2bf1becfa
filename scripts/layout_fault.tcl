# Copy of a routed database with known faults for one layout check: routed nets, supply, macros,
# clock slews or clock layers

proc fail {message} {
    puts "layout fault: $message"
    exit 1
}

foreach name {FAULT_DB FAULT_OUT FAULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "set $name"
    }
}
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} {
        fail "no instance $name"
    }
    return $found
}

proc dbu {microns} {
    return [expr {round($microns * $::micron)}]
}

# A fixed macro must be released before it moves, and is fixed again after.
proc move_macro {inst x y} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# Standard cells with two routed signal nets or more, in database order, fill and taps left out
proc logic_cells {count} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAP|PHY_EDGE)} [$inst getName]]} {
            continue
        }
        set routed 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                incr routed
            }
        }
        if {$routed >= 2} {
            lappend cells $inst
            if {[llength $cells] == $count} {
                break
            }
        }
    }
    if {[llength $cells] < $count} {
        fail "fewer than $count routed logic cells"
    }
    return $cells
}

proc supply_iterm {inst type} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq $type} {
            return $iterm
        }
    }
    fail "[$inst getName] has no $type pin"
}

switch $::env(FAULT) {
    routing {
        # One net loses its wires, and one cell moves 20 sites off the wires of its pins.
        lassign [logic_cells 2] moved other
        set net ""
        foreach iterm [$other getITerms] {
            set candidate [$iterm getNet]
            if {$candidate ne "NULL" && [$candidate getSigType] eq "SIGNAL" && [$candidate getWire] ne "NULL"
                && [lsearch -exact [lmap pin [$candidate getITerms] {$pin getInst}] $moved] < 0} {
                set net $candidate
                break
            }
        }
        if {$net eq ""} {
            fail "no net of [$other getName] to unroute"
        }
        odb::dbWire_destroy [$net getWire]
        puts "unrouted [$net getName]"
        lassign [$moved getLocation] x y
        $moved setPlacementStatus PLACED
        $moved setLocation [expr {$x + 20 * [dbu 0.054]}] $y
        puts "moved [$moved getName] by 20 sites"
    }
    supply {
        # One cell's power pin off its net, another's ground pin on power, the rails of one row
        # edge removed, and the vias onto one macro's power pins removed
        lassign [logic_cells 3] loose crossed anchor
        [supply_iterm $loose POWER] disconnect
        puts "disconnected [$loose getName] power"
        set ground [supply_iterm $crossed GROUND]
        $ground disconnect
        $ground connect [$block findNet VDD]
        puts "tied [$crossed getName] ground to VDD"

        # The row of a third logic cell, so that the removed rail has cells on it
        set row ""
        lassign [$anchor getLocation] anchor_x anchor_y
        foreach candidate [$block getRows] {
            set bounds [$candidate getBBox]
            if {[$bounds yMin] == $anchor_y && [$bounds xMin] <= $anchor_x && [$bounds xMax] > $anchor_x} {
                set row $candidate
            }
        }
        if {$row eq ""} {
            error "layout fault: no row under [$anchor getName]"
        }
        set edge [[$row getBBox] yMax]
        set rails 0
        foreach net {VDD VSS} {
            foreach wire [[$block findNet $net] getSWires] {
                foreach box [$wire getWires] {
                    if {[$box yMin] <= $edge && [$box yMax] >= $edge && [$box getDX] > [$box getDY]
                        && [$box xMax] > [[$row getBBox] xMin] && [$box xMin] < [[$row getBBox] xMax]
                        && ([$box isVia] || [[$box getTechLayer] getName] in {M1 M2})} {
                        odb::dbSBox_destroy $box
                        incr rails
                    }
                }
            }
        }
        puts "removed $rails rail and via shapes along the top of [$row getName]"

        set macro [inst {g_port[0].u_die_port.u_receive_ram.u_sram}]
        set outline [$macro getBBox]
        set vias 0
        foreach wire [[$block findNet VDD] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] && [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
                    && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
                    odb::dbSBox_destroy $box
                    incr vias
                }
            }
        }
        puts "removed $vias VDD vias over [$macro getName]"
    }
    macros {
        [inst {g_band[0].g_line[0].u_even.u_sram}] setPlacementStatus PLACED
        puts "unfixed g_band\[0\].g_line\[0\].u_even.u_sram"

        set shifted [inst {g_band[1].g_line[3].u_odd.u_sram}]
        lassign [$shifted getLocation] x y
        move_macro $shifted [expr {$x - [dbu 12.0]}] $y
        puts "moved g_band\[1\].g_line\[3\].u_odd.u_sram 12 um west"

        set turned [inst {g_port[1].u_die_port.u_receive_ram.u_sram}]
        $turned setPlacementStatus PLACED
        $turned setOrient R90
        $turned setPlacementStatus FIRM
        puts "turned g_port\[1\].u_die_port.u_receive_ram.u_sram to R90"

        set raised [inst {g_port[2].u_die_port.u_receive_ram.u_sram}]
        lassign [$raised getLocation] x y
        move_macro $raised $x [expr {$y + [dbu 0.012]}]
        puts "raised g_port\[2\].u_die_port.u_receive_ram.u_sram by 0.012 um"

        set dropped [inst {g_port[3].u_die_port.u_receive_ram.u_sram}]
        move_macro $dropped [dbu 236.0] [dbu 120.0]
        puts "moved g_port\[3\].u_die_port.u_receive_ram.u_sram onto the keep-out"

        set lifted [inst {g_port[0].u_die_port.u_receive_ram.u_sram}]
        lassign [$lifted getLocation] x y
        set top [expr {[[$block getCoreArea] yMax] - [[$lifted getMaster] getHeight]}]
        move_macro $lifted $x [expr {$top + [dbu 0.048]}]
        puts "lifted g_port\[0\].u_die_port.u_receive_ram.u_sram to 0.048 um over the core's north edge"
    }
    clock {
        # The core clock's leaf buffer with the most register loads becomes an RVT BUFx2, wires kept
        set weakest ""
        set most 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_leaf_* [$inst getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set loads [llength [[$output getNet] getITerms]]
            if {$loads > $most} {
                set most $loads
                set weakest $inst
            }
        }
        if {$weakest eq ""} {
            fail "no leaf buffer of the clock tree"
        }
        set held [$weakest isDoNotTouch]
        $weakest setDoNotTouch 0
        $weakest swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        $weakest setDoNotTouch $held
        puts "made [$weakest getName] a BUFx2_ASAP7_75t_R, with [expr {$most - 1}] loads"
    }
    clock_layers {
        # The net into the first leaf buffer of the core clock gets an extra route from the buffer's
        # input, 40 um on M4 and then 12 um on M5, as a detour below the trunk layers would leave it
        set leaf ""
        foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
            if {![string match clkbuf_leaf_* $name]} {
                continue
            }
            set input [[inst $name] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL" && [string match *core_clk* [[$input getNet] getName]]} {
                set leaf [inst $name]
                break
            }
        }
        if {$leaf eq ""} {
            fail "no leaf buffer of the core clock tree"
        }
        set net [$input getNet]
        if {[$net getWire] eq "NULL"} {
            fail "[$net getName] has no wires"
        }
        set box [$input getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set east [expr {$x + [dbu 40.0] < [[$block getCoreArea] xMax] ? 1 : -1}]
        set north [expr {$y + [dbu 12.0] < [[$block getCoreArea] yMax] ? 1 : -1}]
        set tech [[ord::get_db] getTech]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath [$tech findLayer M4] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint [expr {$x + $east * [dbu 40.0]}] $y
        $encoder end
        $encoder append [$net getWire]
        $encoder newPath [$tech findLayer M5] ROUTED
        $encoder addPoint [expr {$x + $east * [dbu 40.0]}] $y
        $encoder addPoint [expr {$x + $east * [dbu 40.0]}] [expr {$y + $north * [dbu 12.0]}]
        $encoder end
        puts "routed [$net getName] 40 um on M4 and 12 um on M5 from [$leaf getName]/A"
    }
    default {
        fail "unknown fault $::env(FAULT)"
    }
}
write_db $::env(FAULT_OUT)
