# Supply connections: every instance's supply pins on VDD and VSS, each row edge under a rail of
# the right net, and each supply net's shapes joined to its ports and to every cell and macro pin

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL supply: $message"
    exit 1
}

# Design
set database [env_or SUPPLY_DB ""]
if {$database eq "" || ![file readable $database]} {
    fail "no routed database (SUPPLY_DB)"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $database"
}
set nets [dict create POWER [env_or SUPPLY_POWER VDD] GROUND [env_or SUPPLY_GROUND VSS]]
dict for {type name} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    if {[$net getSigType] ne $type} {
        fail "net $name is [$net getSigType], not $type"
    }
    if {![llength [$net getBTerms]]} {
        fail "net $name has no port"
    }
}
set work [env_or SUPPLY_WORK [file join [pwd] supply_check]]
file mkdir $work
set misses {}

# Supply pins of every instance
set wrong {}
set bare {}
set checked 0
foreach inst [$block getInsts] {
    set kinds {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $nets $type]} {
            continue
        }
        lappend kinds $type
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend wrong "$pin on no net"
        } elseif {[$net getName] ne [dict get $nets $type]} {
            lappend wrong "$pin on [$net getName]"
        }
    }
    if {"POWER" ni $kinds || "GROUND" ni $kinds} {
        lappend bare "[$inst getName] ([[$inst getMaster] getName])"
    }
    incr checked
}
puts "instances: $checked, [llength $wrong] supply pins off their net, [llength $bare] without a power or ground pin"
if {[llength $wrong]} {
    lappend misses "[llength $wrong] supply pins are not on their net: [join [lrange $wrong 0 4] {, }]"
}
if {[llength $bare]} {
    lappend misses "[llength $bare] instances lack a power or a ground pin: [join [lrange $bare 0 4] {, }]"
}

# Rails along the rows
# The followpin rails lie on the row edges, one net on each edge. A row is served where each of
# its two edges lies under a rail that spans the row, one edge power and the other ground. Rails
# stop a spacing short of the keep-out's obstructions, so each end may fall short by under a site.
set rail_layer [env_or SUPPLY_RAIL_LAYER M1]
set rails [dict create]
dict for {type name} $nets {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $rail_layer || [$box getDX] <= [$box getDY]} {
                continue
            }
            dict lappend rails $type [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
}

proc covered {spans x0 x1} {
    set reach $x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $reach} {
            break
        }
        set reach [expr {max($reach, $to)}]
    }
    return [expr {$reach >= $x1}]
}

proc rail_on {type y x0 x1} {
    set spans {}
    foreach rail [dict get $::rails $type] {
        lassign $rail bottom top from to
        if {$bottom <= $y && $top >= $y && $to > $x0 && $from < $x1} {
            lappend spans [list $from $to]
        }
    }
    return [covered $spans $x0 $x1]
}

set unserved {}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set slack [expr {[$row getSpacing] - 1}]
    set x0 [expr {[$box xMin] + $slack}]
    set x1 [expr {[$box xMax] - $slack}]
    set served 0
    foreach {low high} {POWER GROUND GROUND POWER} {
        if {[rail_on $low [$box yMin] $x0 $x1] && [rail_on $high [$box yMax] $x0 $x1]} {
            set served 1
        }
    }
    if {!$served} {
        lappend unserved [$row getName]
    }
    incr rows
}
puts "rows: $rows, [llength $unserved] without a $rail_layer rail of each net along their edges"
if {$rows == 0} {
    lappend misses "no rows"
}
if {[llength $unserved]} {
    lappend misses "[llength $unserved] rows lack a rail of each net: [join [lrange $unserved 0 4] {, }]"
}

# Grid connectivity
# The grid check marks every shape cut off from the net's ports and every instance whose supply
# pin reaches no shape of the net, macros included, and writes them to its fault file.
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
dict for {type name} $nets {
    set faults [file join $work $name.rpt]
    file delete $faults
    set status [catch {check_power_grid -net $name -error_file $faults} message]
    set kinds [dict create]
    set cut_macros {}
    if {[file exists $faults]} {
        set channel [open $faults]
        set text [read $channel]
        close $channel
        foreach {all kind} [regexp -all -inline -line {^violation type: (.+)$} $text] {
            dict incr kinds [string trim $kind]
        }
        foreach {all inst} [regexp -all -inline -line {srcs: inst:(\S+)} $text] {
            set found [$block findInst $inst]
            if {$found ne "NULL" && [[$found getMaster] isBlock]} {
                lappend cut_macros $inst
            }
        }
    }
    set summary [join [lmap {kind count} $kinds {string cat "$count [string tolower $kind]s"}] ", "]
    puts "grid of $name: [expr {$summary eq {} ? {every shape joined} : $summary}]"
    if {[llength $cut_macros]} {
        lappend misses "$name does not reach these macros: [join [lrange $cut_macros 0 4] {, }]"
    }
    if {[dict size $kinds]} {
        lappend misses "$name grid: $summary (in $faults)"
    } elseif {$status} {
        lappend misses "$name grid check failed with no fault listed: $message"
    }
}

# Verdict
foreach miss $misses {
    puts "FAIL supply: [string map {\\ {}} $miss]"
}
if {[llength $misses]} {
    exit 1
}
puts "PASS supply: $checked instances on [join [dict values $nets] { and }], $rows rows under both rails,\
 both grids joined to every cell and all $macros macros"
