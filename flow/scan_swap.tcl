# Scan flop swap, run after the floorplan
#
# Every DFFHQN flop becomes the SDFH flop of the same drive and threshold flavour, with SE on scan_en
# and SI held low until the chains are stitched after the first global placement. The two masters
# differ in their pin count, so swapMaster refuses them: each flop is recreated under its own name.
# Synchronizer flops stay plain, because a chain must not capture through them. They are found by
# the instance names of their wrappers (SCAN_EXCLUDE, glob patterns on the full instance name,
# with every level joined by a dot).

set block [ord::get_db_block]
set db [ord::get_db]

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set exclude $::env(SCAN_EXCLUDE)
}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan swap: the design has no scan_en net"
}

# Flops to swap
set flops {}
set kept [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    set plain [string map {\\ "" / .} [$inst getName]]
    set hit ""
    foreach pattern $exclude {
        if {[string match $pattern $plain]} {
            set hit $pattern
            break
        }
    }
    if {$hit ne ""} {
        dict incr kept $hit
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    lappend flops $inst $scan_master
}

# Shared tie-low for SI, split per pin below
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_low]
[$tie findITerm $tie_pin] connect $tie_net

foreach {inst scan_master} $flops {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect $tie_net
}

# One tie cell for each SI pin, as the floorplan gives the netlist's own ties
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_pin

puts "Scan swap: [expr {[llength $flops] / 2}] flops swapped to scan flops"
dict for {pattern count} $kept {
    puts "Scan swap: $count flops kept plain under $pattern"
}

# Exceptions that named the old flops went with them, so the constraints are read again by name.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
