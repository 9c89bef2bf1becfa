# Stand-alone SDC of one mode at one corner, from the final database
# The mode's SDC is sourced as sign-off sources it, against the routed clock trees. Each
# constraint that it sets is recorded with its arguments evaluated, and written out again as a
# plain command on named objects. A port delay that counts from a register's clock arrival
# (-reference_pin) is written as a number, the budget plus that arrival at this corner.

foreach library $::env(SDC_LIBS) {
    read_liberty $library
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# Constraint commands and where they were called
# Only calls made straight from the constraint files count. The helper that finds the mean
# clock arrival also sets propagated clocks, from inside its own procs.
namespace eval standalone {
    variable calls {}
    variable folder [file normalize [file dirname $::env(SDC_SOURCE)]]
    variable exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
        set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc set_sense
        set_clock_sense set_data_check}
}

proc standalone::words {arguments} {
    set words {}
    foreach argument $arguments {
        set kinds {}
        set plain 0
        foreach item $argument {
            if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
                dict set kinds $kind 1
            } else {
                incr plain
            }
        }
        if {![dict size $kinds]} {
            lappend words [list text $argument]
        } elseif {$plain || [dict size $kinds] > 1} {
            error "write_sdc.tcl: mixed objects in one argument: $argument"
        } elseif {[dict keys $kinds] eq "LibertyCell"} {
            lappend words [list objects [list LibertyCell [lmap item $argument { get_name $item }]]]
        } else {
            lappend words [list objects [list [dict keys $kinds] [lmap item $argument { get_full_name $item }]]]
        }
    }
    return $words
}

# The trace's caller is two frames up, past the trace's own evaluation. Objects are named once
# the SDC has been read.
proc standalone::seen {call operation} {
    variable folder
    set caller [info frame [expr {[info frame] - 2}]]
    if {[dict get $caller type] eq "source"
            && [string match $folder/* [file normalize [dict get $caller file]]]} {
        lappend ::standalone::calls [list [lindex $call 0] [dict get $caller file] [dict get $caller line] \
            [lrange $call 1 end]]
    }
}

set standalone::traced {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
        set_case_analysis set_logic_zero set_logic_one set_logic_dc set_timing_derate
        set_max_transition set_max_capacitance set_max_fanout set_driving_cell set_drive
        set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
        set_false_path set_multicycle_path set_disable_timing set_min_pulse_width
        set_clock_gating_check set_data_check set_max_time_borrow set_operating_conditions
        set_wire_load_model set_ideal_network set_ideal_latency set_ideal_transition group_path}
foreach command $standalone::traced {
    if {[info commands ::$command] ne ""} {
        trace add execution ::$command enter ::standalone::seen
    }
}

# The mode's constraints, as sign-off reads them after the tree
set ::clock_tree_built 1
uplevel #0 [list source $::env(SDC_SOURCE)]
foreach command $standalone::traced {
    if {[info commands ::$command] ne ""} {
        trace remove execution ::$command enter ::standalone::seen
    }
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
read_spef $::env(SDC_SPEF)

# Timer settings of the make include, which time the block as sign-off does
eval $::env(SDC_TIMER)

# Clock arrival at a reference pin, early and late, for the rising edge of its clock
proc standalone::arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "write_sdc.tcl: no rising $clock arrival at $pin: $text"
    }
    return [list $early $late]
}

# A port delay with a reference pin, as one or two plain port delays
# The timer takes the reference's late arrival for -max and its early one for -min, on outputs
# as on inputs: an output's late check counts from the late arrival too.
proc standalone::resolve {command words} {
    variable references
    set options {}
    set positional {}
    set reference ""
    set clock ""
    set sides {}
    for {set at 0} {$at < [llength $words]} {incr at} {
        lassign [lindex $words $at] kind value
        if {$kind eq "text" && $value in {-reference_pin -clock}} {
            incr at
            lassign [lindex $words $at] next_kind next_value
            if {$value eq "-reference_pin"} {
                set reference [lindex $next_value 1 0]
                continue
            }
            set clock [expr {$next_kind eq "objects" ? [lindex $next_value 1 0] : $next_value}]
            lappend options [lindex $words $at-1] [lindex $words $at]
        } elseif {$kind eq "text" && $value in {-max -min}} {
            lappend sides [string range $value 1 end]
        } elseif {$kind eq "text" && [string match -* $value]} {
            if {$value in {-clock_fall -level_sensitive -network_latency_included -source_latency_included}} {
                error "write_sdc.tcl: $command $value with a reference pin is not written out"
            }
            lappend options [lindex $words $at]
        } else {
            lappend positional [lindex $words $at]
        }
    }
    if {$reference eq ""} {
        return [list [list $command $words]]
    }
    if {[llength $positional] != 2} {
        error "write_sdc.tcl: $command with a reference pin reads as [llength $positional] values"
    }
    lassign $positional delay targets
    lassign [arrival [get_pins $reference] $clock] early late
    dict set references $clock [list $reference $early $late]
    if {![llength $sides]} {
        set sides {max min}
    }
    set resolved {}
    foreach side $sides {
        set shift [expr {$side eq "max" ? $late : $early}]
        if {$command eq "set_output_delay"} {
            set shift [expr {-$shift}]
        }
        set value [format %.3f [expr {[lindex $delay 1] + $shift}]]
        lappend resolved [list $command [concat $options [list [list text -$side] [list text $value] $targets]]]
    }
    return $resolved
}

# Comment blocks above a line, nearest first, each as its first line's index and its lines
proc standalone::blocks {file line} {
    variable sources
    if {![info exists sources($file)]} {
        set channel [open $file r]
        set sources($file) [split [read $channel] \n]
        close $channel
    }
    set found {}
    set block {}
    for {set at [expr {$line - 2}]} {$at >= -1} {incr at -1} {
        set text [string trim [lindex $sources($file) $at]]
        if {$at >= 0 && [string match #* $text]} {
            set block [linsert $block 0 $text]
        } elseif {[llength $block]} {
            lappend found [list [expr {$at + 1}] $block]
            set block {}
        }
    }
    return $found
}

# An exception takes the whole block right above it, over the lines that set its variables,
# since that block gives its reason. Other commands take the nearest heading: a block of one
# line, or one that opens with a few words and no comma.
proc standalone::comments {command file line} {
    variable exceptions
    set blocks [blocks $file $line]
    if {$command in $exceptions} {
        set nearest [lindex $blocks 0]
        if {![llength $nearest] || [lindex $nearest 0] < $line - 12} {
            error "write_sdc.tcl: $command at [file tail $file]:$line has no comment above it"
        }
        return $nearest
    }
    foreach block $blocks {
        lassign $block start lines
        set heading [lindex $lines 0]
        if {[llength $lines] == 1 || ([llength $heading] <= 8 && [string first , $heading] < 0)} {
            return [list $start [list $heading]]
        }
    }
    return {}
}

proc standalone::number {value} {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [string trimright [string trimright [format %.6f $value] 0] .]
    }
    return $value
}

proc standalone::command_line {command words} {
    set commands {Port get_ports Pin get_pins Instance get_cells Clock get_clocks Net get_nets LibertyCell get_lib_cells}
    set design [current_design]
    set line $command
    foreach word $words {
        lassign $word kind value
        if {$kind eq "text"} {
            if {$value eq $design} {
                append line " \[current_design\]"
            } elseif {[llength $value] > 1 || $value eq ""} {
                append line " {$value}"
            } else {
                append line " [number $value]"
            }
            continue
        }
        lassign $value type names
        if {![dict exists $commands $type]} {
            error "write_sdc.tcl: $command names a $type, which is not written out"
        }
        if {$type eq "LibertyCell"} {
            set names [lmap name $names { string cat */ $name }]
        }
        set rows {}
        for {set at 0} {$at < [llength $names]} {incr at 6} {
            lappend rows [join [lrange $names $at $at+5]]
        }
        append line " \[[dict get $commands $type] {[join $rows " \\\n    "]}\]"
    }
    return $line
}

# Written file
set body {}
set last_block ""
foreach call $::standalone::calls {
    lassign $call command file line arguments
    set words [standalone::words $arguments]
    lassign [standalone::comments $command $file $line] start block
    if {[llength $block] && "$file:$start" ne $last_block} {
        set last_block $file:$start
        lappend body "" {*}$block
    }
    if {$command in {set_input_delay set_output_delay}} {
        set resolved [standalone::resolve $command $words]
    } else {
        set resolved [list [list $command $words]]
    }
    foreach entry $resolved {
        lappend body [standalone::command_line {*}$entry]
    }
}

set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set head [list \
    "# Scanout assembler, $mode mode at the $corner corner (ps, fF)" \
    "# Written by the views step from the final database, with every value evaluated. Don't edit it:" \
    "# write it again from a new layout." \
    "" \
    "# Port budgets count from the mean clock arrival of the registers. Each is written as its" \
    "# budget with the clock arrival, at this corner, of the register clock pin nearest that mean:" \
    "# the late arrival for -max and the early one for -min, added to inputs and taken from outputs."]
if {![info exists ::standalone::references]} {
    error "write_sdc.tcl: no port delay of $mode counts from a clock arrival; is the tree built?"
}
dict for {clock reference} $::standalone::references {
    lassign $reference pin early late
    lappend head [format "#   %s: %s, early %.3f, late %.3f" $clock $pin $early $late]
}
lappend head "" \
    "# The boundary drivers are those sign-off times the block with. The timing views are written" \
    "# without them, since a view would count a driver into every arc of its clock port."
lappend body "" "# Clock trees as routed" "set_propagated_clock \[all_clocks\]"

# Nothing may lead back to the sign-off install, the repository or the environment
set text [join [concat $head $body] \n]\n
set root [file dirname $::standalone::folder]
foreach word [list /opt/signoff $root env( FLOW_HOME] {
    if {[string first $word $text] >= 0} {
        error "write_sdc.tcl: the written SDC still holds '$word'"
    }
}
if {[regexp -line {^\s*source\s|_[0-9a-f]{16}_p_\w+} $text found]} {
    error "write_sdc.tcl: the written SDC still holds '$found'"
}
set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel $text
close $channel
puts "write_sdc.tcl: [llength $::standalone::calls] constraints of $mode at $corner in $::env(SDC_OUT)"
