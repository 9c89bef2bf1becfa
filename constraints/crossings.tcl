# Clock-domain crossings and asynchronous inputs, sourced by every mode's SDC

# Register pins or cells whose full name matches a pattern. Synthesis shows kept modules with /
# and the flat netlist joins every level with a dot, so both are read as a dot.
proc crossing_registers {kind pattern} {
    set found {}
    foreach object [all_registers -$kind] {
        if {[string match $pattern [string map {/ .} [get_full_name $object]]]} {
            lappend found $object
        }
    }
    if {![llength $found]} {
        error "crossings.tcl: no register $kind match $pattern"
    }
    return $found
}

set core_period [get_property [get_clocks core_clk] period]
set pixel_period [get_property [get_clocks pix_clk] period]
set faster_period [expr {min($core_period, $pixel_period)}]

# Synchronizer first stages
# Gray pointers and the vertical blank level enter the other domain only through sync_2ff.
# The bound is one period of the faster clock, so a pointer's bits never arrive a whole step
# apart, and metastability is left to the second stage, which is why hold is not checked.
# The pattern also finds the reset synchronizers' first stages, whose data input is tied high.
set first_stages [crossing_registers data_pins *_sync.stage*.D]
set_max_delay -ignore_clock_latency $faster_period -to $first_stages
# The launching and capturing clocks are asynchronous, so no hold relation exists here.
set_false_path -hold -to $first_stages

# Pixel FIFO words
# A word is written at least two pixel clocks before the synchronized write pointer lets the
# read side select it, and is held while it is read, so its bound is the read clock period.
# Each word also feeds itself back in the core clock, which keeps its normal timing.
set fifo_words [crossing_registers cells *u_pixel_fifo.memory*]
set pixel_registers [all_registers -clock pix_clk]
set_max_delay -ignore_clock_latency $pixel_period -from $fifo_words -to $pixel_registers
# The word is stable for the whole read, so hold against the pixel clock does not apply.
set_false_path -hold -from $fifo_words -to $pixel_registers

# Reset synchronizer fed by the core reset
# The FIFO's read side asserts its reset when the core reset is asserted, at any time, and
# releases it through the synchronizer's two stages. Bounded like the first stages above. The
# pixel reset enters the core clock through an ordinary first stage, found above.
set peer_resets [crossing_registers async_pins *_peer_reset.*]
set_max_delay -ignore_clock_latency $faster_period -to $peer_resets
# Release is resynchronized by the second stage, so removal against the other clock is moot.
set_false_path -hold -to $peer_resets

# Reset inputs
# Both resets are asserted asynchronously and reach only their reset synchronizers' clear pins.
# One period of the faster clock bounds the wire from the pin, and release is resynchronized
# in the block.
set reset_ports [get_ports {core_rst_n pix_rst_n}]
set_max_delay -ignore_clock_latency $faster_period -from $reset_ports
# Removal at the synchronizer's first stage is resolved by its second, so hold is not checked.
set_false_path -hold -from $reset_ports
