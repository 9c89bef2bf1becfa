# Scanout assembler, functional mode (ps, fF)

set constraints [file dirname [info script]]

# Core clock, 1.35 GHz
set core_period 740.7
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Pixel clock, 594 MHz
set pixel_period 1683.5
create_clock -name pix_clk -period $pixel_period [get_ports pix_clk]
set_clock_uncertainty -setup 50 [get_clocks pix_clk]
set_clock_uncertainty -hold 10 [get_clocks pix_clk]

# Scan shift is off in functional mode, so the scan muxes and clock gate test pins pass data.
# The layout flow reads this file as it is. Design repair lifts the case for its own pass only,
# so that the scan_en net still gets a buffer tree (flow/repair_placed.tcl).
set_case_analysis 0 [get_ports scan_en]

# Grade derates and limits
source [file join $constraints grade.tcl]

# Boundary drivers and loads
# The timing views of the block are written with abstract_view set, without the drivers, because
# a view would count the driver into every arc of its clock port.
if {![info exists abstract_view]} {
    source [file join $constraints drivers.tcl]
}
set_load 4 [all_outputs]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pixel_outside [at_mean_arrival pix_clk]

# Die ports
set die_inputs [get_ports -filter "direction == input" die*]
set die_outputs [get_ports -filter "direction == output" die*]
set_input_delay {*}$core_outside -max 370 $die_inputs
set_input_delay {*}$core_outside -min 0 $die_inputs
set_output_delay {*}$core_outside -max 370 $die_outputs
set_output_delay {*}$core_outside -min 0 $die_outputs

# Display ports
set display_inputs [get_ports -filter "direction == input" disp_*]
set display_outputs [get_ports -filter "direction == output" disp_*]
set_input_delay {*}$pixel_outside -max 675 $display_inputs
set_input_delay {*}$pixel_outside -min 0 $display_inputs
set_output_delay {*}$pixel_outside -max 675 $display_outputs
set_output_delay {*}$pixel_outside -min 0 $display_outputs

# Scan ports
# The stitch gives each chain a single clock, chains 0 to 14 the core clock and chain 15 the pixel
# clock (SCAN_CHAIN_CLOCKS in flow/config.mk), so a chain's ports are budgeted against its own
# clock at a fifth of that period. scan_en reaches both domains and is budgeted against both.
# When the SDC is read again after the clock tree, the scan_en line without -add_delay replaces
# both clocks' delays, and the -add_delay line after it restores the pixel clock's.
proc scan_ports {name chains} {
    get_ports [lmap chain $chains {format {%s[%d]} $name $chain}]
}
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set pixel_chains {15}
set core_scan_inputs [scan_ports scan_in $core_chains]
set core_scan_outputs [scan_ports scan_out $core_chains]
set pixel_scan_inputs [scan_ports scan_in $pixel_chains]
set pixel_scan_outputs [scan_ports scan_out $pixel_chains]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$pixel_outside -max [expr {0.2 * $pixel_period}] $pixel_scan_inputs
set_input_delay {*}$pixel_outside -min 0 $pixel_scan_inputs
set_output_delay {*}$pixel_outside -max [expr {0.2 * $pixel_period}] $pixel_scan_outputs
set_output_delay {*}$pixel_outside -min 0 $pixel_scan_outputs
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable
set_input_delay {*}$pixel_outside -max [expr {0.2 * $pixel_period}] -add_delay $scan_enable
set_input_delay {*}$pixel_outside -min 0 -add_delay $scan_enable

# Reset ports
# Each reset is budgeted against the clock of the domain that it resets. Its assertion is
# asynchronous and is bounded with the crossings below.
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$pixel_outside -max [expr {0.2 * $pixel_period}] [get_ports pix_rst_n]
set_input_delay {*}$pixel_outside -min 0 [get_ports pix_rst_n]

# Crossings and reset inputs
source [file join $constraints crossings.tcl]
