# Timing ECO on the routed block
# The last misses sit on die-port inputs, between the setup and the hold budget of the same pin:
# hold repair put delay cells there for the fast corner, and at the slow corner those cells cost
# setup. Each delay cell on a path that misses setup steps down one size while its end keeps the
# hold margin, and on a path that misses hold one steps up while its end keeps setup. Only the
# changed cells move, and only their nets are routed again. The result replaces 5_route.odb, and
# the finishing steps (fill, report, GDS) run again from it. The general repair is left to the
# stages before routing: run here on a block that met setup, it resized 97,000 cells, and the
# final report then read -34 ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# On these inputs sign-off read hold 5 ps worse and setup 9 ps better than the flow's extraction
set hold_margin 6.0
set setup_margin 1.0

# Extracted wires, as the final report reads them
proc read_extracted {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_route_eco.spef
    read_spef $::env(RESULTS_DIR)/5_route_eco.spef
}
define_process_corner -ext_model_index 0 X
read_extracted
report_worst_slack -max
report_worst_slack -min

# Delay cells on a path, by size
set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
proc delay_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(HB[1-4]xp67)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> kind vt]} {
            lappend cells [list $cell $kind $vt]
        }
    }
    return $cells
}
proc step_cell {entry step} {
    global sizes
    lassign $entry cell kind vt
    set index [expr {[lsearch $sizes $kind] + $step}]
    if {$index < 0 || $index >= [llength $sizes]} {
        return ""
    }
    set master [lindex $sizes $index]_ASAP7_75t_$vt
    replace_cell $cell $master
    return [list $cell $kind $vt]
}

global_route -start_incremental
set changed [dict create]

# Setup misses: smaller delay cells while hold holds
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    foreach entry [lsort -decreasing -index 1 [delay_cells $path]] {
        if {[get_property $end slack_max] >= $setup_margin} {
            break
        }
        set before [get_property $end slack_min]
        if {[step_cell $entry -1] eq ""} {
            continue
        }
        if {[get_property $end slack_min] < $hold_margin && [get_property $end slack_min] < $before} {
            replace_cell [lindex $entry 0] [lindex $entry 1]_ASAP7_75t_[lindex $entry 2]
        } else {
            dict set changed [get_full_name [lindex $entry 0]] 1
        }
    }
}

# Hold misses: a larger delay cell while setup holds
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    foreach entry [lsort -increasing -index 1 [delay_cells $path]] {
        if {[get_property $end slack_min] >= $hold_margin} {
            break
        }
        if {[step_cell $entry 1] eq ""} {
            continue
        }
        if {[get_property $end slack_max] < $setup_margin} {
            replace_cell [lindex $entry 0] [lindex $entry 1]_ASAP7_75t_[lindex $entry 2]
        } else {
            dict set changed [get_full_name [lindex $entry 0]] 1
        }
    }
}
puts "ECO delay cells changed: [dict size $changed]"
report_worst_slack -max
report_worst_slack -min

# Only the changed cells move in legalization
set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net on a changed cell are routed again
set touched [dict create]
dict for {name flag} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -save_guide_updates -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

read_extracted
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
