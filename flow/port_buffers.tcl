# Input buffers
# Ports get no buffer by default (DONT_BUFFER_PORTS), since each die-port and display pin has its
# register. An input that meets logic instead (the two kinds of ready, the resets, also where
# they go straight to a synchronizer's reset pins) gets a buffer, which joins the region of its loads.

set block [ord::get_db_block]
set count 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {core_clk pix_clk}} {
        continue
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        continue
    }
    set logic 0
    set votes [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} {
            set logic 1
        }
        # An asynchronous set or reset pin counts as logic too
        if {[$master isSequential] && [regexp {^(RESETN|SETN)$} [[$iterm getMTerm] getName]]} {
            set logic 1
        }
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            dict incr votes [$group getName]
        }
    }
    if {!$logic} {
        continue
    }
    set name [string map {[ _ ] _} [$port getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$port getName] -buffer_name input_$name \
        -net_name input_$name
    if {[dict size $votes]} {
        set group [$block findGroup [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
        foreach iterm [$net getITerms] {
            $group addInst [$iterm getInst]
        }
    }
    incr count
}
puts "Input buffers: $count"
