# Routed nets: every signal net with two pins or more has wires, and the router's wiring check
# finds no open, dead end or ring

proc fail {message} {
    puts "FAIL routed nets: $message"
    exit 1
}

# Design
if {![info exists ::env(ROUTED_DB)] || ![file readable $::env(ROUTED_DB)]} {
    fail "no routed database (ROUTED_DB)"
}
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $::env(ROUTED_DB)"
}

# Nets without wires
set routed 0
set single 0
set bare {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        incr single
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend bare "[$net getName] ($pins pins)"
    } else {
        incr routed
    }
}
puts "signal nets: $routed routed, [llength $bare] of two pins or more without wires, $single of one pin or none"

# The wiring check is the router's own command, named by the make include. It returns its fault
# count and lists the first faults itself.
if {![info exists ::env(ROUTED_WIRING_CHECK)] || $::env(ROUTED_WIRING_CHECK) eq ""} {
    fail "no wiring check given (ROUTED_WIRING_CHECK)"
}
if {[catch {set faults [eval $::env(ROUTED_WIRING_CHECK)]} message]} {
    fail "the wiring check did not run: $message"
}
if {![string is integer -strict $faults]} {
    fail "the wiring check returned '$faults', not a fault count"
}
puts "wiring faults: $faults"

# Verdict
set misses {}
if {$routed == 0} {
    lappend misses "no routed signal net"
}
if {[llength $bare]} {
    lappend misses "[llength $bare] signal nets with pins have no wires: [join [lrange $bare 0 4] {, }]"
}
if {$faults > 0} {
    lappend misses "the router's wiring check found $faults opens, dead ends or rings"
}
foreach miss $misses {
    puts "FAIL routed nets: [string map {\\ {}} $miss]"
}
if {[llength $misses]} {
    exit 1
}
puts "PASS routed nets: $routed signal nets routed, none without wires, no wiring faults"
