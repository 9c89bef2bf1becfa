# The block's own timing from its hand-off views, at one corner
# The timing views hold their output and clock tree delays without derates, so that the parent's
# derates apply to them, and their input checks with the derates in. The port table therefore
# gives the outputs and the clock trees again without derates.

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design scanout_assembler

set sdc $::env(VIEW_SDC)
if {$::env(VIEW_KIND) eq "ports"} {
    # The SDC without its set_driving_cell commands, as the timing view was written
    set channel [open $sdc r]
    set kept {}
    set command ""
    foreach line [split [read $channel] \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {![regexp {^\s*set_driving_cell\s} $command]} {
            append kept $command
        }
        set command ""
    }
    close $channel
    set sdc $::env(VIEW_OUT).sdc
    set channel [open $sdc w]
    puts -nonewline $channel $kept
    close $channel
}
read_sdc $sdc
read_spef $::env(VIEW_SPEF)

# Timer settings of the make include, the same as the views were written with
eval $::env(VIEW_TIMER)

set out [open $::env(VIEW_OUT) w]
puts $out "# [join [list $::env(VIEW_KIND) $::env(VIEW_SDC) $::env(VIEW_NETLIST) $::env(VIEW_SPEF)] \t]"

# Worst slack of each kind: register and macro checks, and output ports. Checks on
# asynchronous pins are a kind of their own.
if {$::env(VIEW_KIND) eq "slack"} {
    set outputs [dict create]
    foreach port [all_outputs] {
        dict set outputs [get_full_name $port] 1
    }
    set asynchronous [dict create]
    foreach pin [all_registers -async_pins] {
        dict set asynchronous [get_full_name $pin] 1
    }
    foreach {side kind output_kind} {max setup output_setup min hold output_hold} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            if {![dict exists $asynchronous $end] && ![dict exists $outputs $end]} {
                set worst [list [get_property $path slack] $end]
                break
            }
        }
        if {$worst eq ""} {
            error "views_timing.tcl: no $kind check among the worst paths"
        }
        puts $out [join [list $kind {*}$worst] \t]

        set worst ""
        foreach port [all_outputs] {
            set slack [get_property $port slack_$side]
            if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
                set worst [list $slack [get_full_name $port]]
            }
        }
        if {$worst eq ""} {
            error "views_timing.tcl: no $output_kind check on any output"
        }
        puts $out [join [list $output_kind {*}$worst] \t]
    }
}

# Each port as the timing view sees it
if {$::env(VIEW_KIND) eq "ports"} {
    set_clock_uncertainty 0 [all_clocks]
    set_load 0 [all_outputs]

    # Input setup with every output loaded to its limit
    # A timing view has no load on its setup arcs, so the writer takes each output's net at the
    # limit of its driver. That reaches the inputs where a register reads its own output port's
    # net back, as the request data registers behind the die ports' ready inputs do.
    foreach port [all_outputs] {
        with_output_to_variable text {
            report_check_types -max_capacitance -verbose -digits 6 -net [get_nets -of_objects $port]
        }
        if {![regexp {max capacitance\s+(\S+)\s+capacitance\s+(\S+)} $text -> limit load]} {
            error "views_timing.tcl: no load limit on output [get_full_name $port]"
        }
        set_load -max [expr {$limit - $load}] $port
    }
    set loaded [dict create]
    foreach port [all_inputs] {
        foreach edge {rise fall} {
            dict set loaded [get_full_name $port] slack_max_$edge [get_property $port slack_max_$edge]
        }
    }
    set_load 0 [all_outputs]

    set columns {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
        slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
    puts $out [join [concat kind name direction $columns] \t]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set row [list port $name [get_property $port direction]]
        foreach column $columns {
            if {[dict exists $loaded $name $column]} {
                lappend row [dict get $loaded $name $column]
            } else {
                lappend row [get_property $port $column]
            }
        }
        puts $out [join $row \t]
    }
    foreach clock [all_clocks] {
        puts $out [join [list period [get_name $clock] [get_property $clock period]] \t]
    }

    # Output and clock tree delays without derates
    unset_timing_derate
    foreach port [all_outputs] {
        set row [list underated [get_full_name $port] output]
        foreach column {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            lappend row [get_property $port $column]
        }
        puts $out [join $row \t]
    }
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            set late {}
            set early {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                lappend late [get_property $pin arrival_max_$edge]
                lappend early [get_property $pin arrival_min_$edge]
            }
            puts $out [join [list tree [get_name $clock] $edge \
                [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]] \t]
        }
    }
}
close $out
