# Nets across the macro row, broken in the gap round the keep-out
#
# No wire may cross the 166.6 um macros, where it has no place for a repeater. Every signal net
# with pins both north and south of the row gets two buffers in the gap's cell rows, one at each
# end of the keep-out, and the wire between them passes beside the keep-out on M5 to M7. The
# driver's side keeps its own loads; the far side's loads move behind the second buffer. The clock
# core clock gets a trunk of its own (flow/cts_trunk.tcl). The buffers are FIRM and dont_touch, so
# that neither repair nor the legalizer takes them out of the gap.

source [file join [file dirname [info script]] gap_rows.tcl]

# Crossing nets
set near_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set far_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set crossings 0
set ties 0
set skipped {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in {core_clk pix_clk}} {
        continue
    }
    set driver ""
    set sides [dict create]
    foreach iterm [$net getITerms] {
        set side [side_of_iterm $iterm]
        if {[$iterm isOutputSignal]} {
            set driver [list $side $iterm iterm]
        } elseif {$side ne ""} {
            dict lappend sides $side $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        set side [side_of_bterm $bterm]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list $side $bterm bterm]
        } elseif {$side ne ""} {
            dict lappend sides $side $bterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    set near [lindex $driver 0]
    set far [expr {$near eq "north" ? "south" : "north"}]
    if {![dict exists $sides $far] || ($near eq "" && ![dict exists $sides $near])} {
        continue
    }
    if {$near eq ""} {
        lappend skipped [$net getName]
        continue
    }

    set name [string map {[ _ ] _ . _ / _ \\ {}} [$net getName]]

    # A tie cell is copied to the far side instead
    set source [lindex $driver 1]
    if {[lindex $driver 2] eq "iterm" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
        set tie [odb::dbInst_create $block [[$source getInst] getMaster] tie_${name}_$far]
        set term [lindex [dict get $sides $far] 0]
        if {[catch {$term getInst} owner]} {
            set box [$term getBBox]
        } else {
            set box [$owner getBBox]
        }
        $tie setLocation [$box xMin] [$box yMin]
        $tie setPlacementStatus PLACED
        set copy [odb::dbNet_create $block tie_${name}_${far}_net]
        [$tie findITerm [[$source getMTerm] getName]] connect $copy
        foreach term [dict get $sides $far] {
            $term disconnect
            $term connect $copy
        }
        incr ties
        continue
    }

    set first [odb::dbInst_create $block $near_master crossing_${name}_$near]
    set second [odb::dbInst_create $block $far_master crossing_${name}_$far]
    place_in_gap $first $near
    place_in_gap $second $far
    # A net named as its cell breaks Verilog readers
    set between [odb::dbNet_create $block crossing_${name}_gap_net]
    set beyond [odb::dbNet_create $block crossing_${name}_${far}_net]
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $between
    [$second findITerm A] connect $between
    [$second findITerm Y] connect $beyond
    foreach term [dict get $sides $far] {
        $term disconnect
        $term connect $beyond
    }
    set_dont_touch [get_cells [list [$first getName] [$second getName]]]
    set_dont_touch [get_nets [$between getName]]
    incr crossings
}
puts "Crossing buffers: $crossings nets across the macro row broken in the gap, $ties tie cells copied"
if {[llength $skipped]} {
    error "crossing buffers: [llength $skipped] nets driven from inside the row reach both strips, such as [lindex $skipped 0]"
}

# The core clock's trunk through the gap
source [file join [file dirname [info script]] cts_trunk.tcl]
