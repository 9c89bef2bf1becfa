# Transitions of every clock pin against the grade's clock-path limit, at one mode and corner
# (settings in tools/checks.rst, section Clock slew)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set label [env_or SLEW_NAME ""]

proc fail {message} {
    puts "FAIL clock slew $::label: $message"
    exit 1
}

foreach name {SLEW_LIBS SLEW_DB SLEW_SPEF SLEW_SDC} {
    if {[env_or $name ""] eq ""} {
        fail "$name is not set"
    }
}

# Design, parasitics and constraints
foreach library $::env(SLEW_LIBS) {
    if {![file readable $library]} {
        fail "no library $library"
    }
    read_liberty $library
}
if {![file readable $::env(SLEW_DB)]} {
    fail "no database $::env(SLEW_DB)"
}
read_db $::env(SLEW_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $::env(SLEW_DB)"
}
set estimated [expr {$::env(SLEW_SPEF) eq "placement"}]
if {!$estimated} {
    if {![file readable $::env(SLEW_SPEF)]} {
        fail "no parasitics $::env(SLEW_SPEF)"
    }
    read_spef $::env(SLEW_SPEF)
}
if {![file readable $::env(SLEW_SDC)]} {
    fail "no constraints $::env(SLEW_SDC)"
}
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
if {$estimated} {
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
    estimate_parasitics -placement
}

# Read after the SDC, whose sourced files set variables of their own in this scope
set slew_limit [env_or SLEW_LIMIT 50]
set clock_ports [env_or SLEW_PORTS "core_clk pix_clk"]
set label [env_or SLEW_NAME ""]

# Output pins that carry on a clock arriving at an input pin, or none for a sink
proc clock_outputs {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return {}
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
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        return $outputs
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        return $outputs
    }
    return {}
}

# Clock nets and their pins
set pins [dict create]
set nets [dict create]
set kinds [dict create]
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $port
        foreach iterm [$net getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                continue
            }
            set name [$iterm getName]
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "OUTPUT"} {
                dict set pins $name $port
                dict set kinds $name driver
                continue
            }
            set outputs [clock_outputs $iterm]
            dict set pins $name $port
            if {[llength $outputs]} {
                dict set kinds $name tree
            } elseif {[[[$iterm getInst] getMaster] isBlock]} {
                dict set kinds $name macro
            } else {
                dict set kinds $name register
            }
            foreach output $outputs {
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
if {[dict size $pins] == 0} {
    fail "no clock pins found"
}

# Slews
set rows {}
set unread {}
foreach name [dict keys $pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend unread $name
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        lappend unread $name
        continue
    }
    # In the timer's user unit, ps with the kit's libraries, as the constraints are
    lappend rows [list $slew $name [dict get $kinds $name] [dict get $pins $name]]
}
if {[llength $unread]} {
    fail "[llength $unread] clock pins have no slew, first [lindex $unread 0]"
}
set rows [lsort -real -decreasing -index 0 $rows]

# Every clock net's driver must have wire parasitics, or its pins would read their slews without wire
if {!$estimated} {
    set unannotated_file [file join [file dirname [env_or SLEW_REPORT /tmp/clock_slew]] unannotated_[pid].txt]
    file mkdir [file dirname $unannotated_file]
    report_parasitic_annotation -report_unannotated > $unannotated_file
    set channel [open $unannotated_file r]
    set unannotated [dict create]
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match Found* $name]} {
            dict set unannotated [string map {\\ {}} $name] 1
        }
    }
    close $channel
    file delete $unannotated_file
    set bare {}
    dict for {name kind} $kinds {
        if {$kind eq "driver" && [dict exists $unannotated [string map {\\ {}} $name]]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        fail "[llength $bare] clock drivers have no parasitics in $::env(SLEW_SPEF), first [lindex $bare 0]"
    }
}

# Report
set over [lmap row $rows {expr {[lindex $row 0] > $slew_limit ? $row : [continue]}}]
if {[env_or SLEW_REPORT ""] ne ""} {
    file mkdir [file dirname $::env(SLEW_REPORT)]
    set channel [open $::env(SLEW_REPORT) w]
    puts $channel "# clock pin slews (ps), worst first: $label, limit $slew_limit ps"
    puts $channel "# [join [list $::env(SLEW_DB) $::env(SLEW_SPEF) $::env(SLEW_SDC)] { }]"
    foreach row $rows {
        puts $channel [format "%8.2f %-9s %-8s %s" {*}[lrange $row 0 0] [lindex $row 3] [lindex $row 2] [lindex $row 1]]
    }
    close $channel
}
set worst_of [dict create]
foreach row $rows {
    set kind [lindex $row 2]
    if {![dict exists $worst_of $kind]} {
        dict set worst_of $kind $row
    }
}
puts "clock slew $label: [llength $rows] pins on [dict size $nets] nets, limit $slew_limit ps"
foreach kind {driver tree register macro} {
    if {[dict exists $worst_of $kind]} {
        set row [dict get $worst_of $kind]
        puts [format "  worst %-8s %7.2f ps  %s" $kind [lindex $row 0] [lindex $row 1]]
    }
}
foreach row [lrange $over 0 9] {
    puts [format "  over %7.2f ps  %-8s %s" [lindex $row 0] [lindex $row 2] [lindex $row 1]]
}
if {[llength $over]} {
    puts [format "FAIL clock slew %s: %d of %d clock pins over %s ps, worst %.2f ps at %s" \
        $label [llength $over] [llength $rows] $slew_limit [lindex $over 0 0] [lindex $over 0 1]]
    exit 1
}
puts [format "PASS clock slew %s: %d clock pins, worst %.2f ps at %s, limit %s ps" \
    $label [llength $rows] [lindex $rows 0 0] [lindex $rows 0 1] $slew_limit]
