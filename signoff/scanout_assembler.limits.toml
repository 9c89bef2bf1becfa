# Sign-off limits of the scanout assembler, from its specification
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the 82,000-cell estimate
cells = 164000

[limits]
ir_drop_pct = 3.0
# Automotive grade maximum transition on clock nets; sign-off measures it at registers' clock pins at TT
clock_slew_ps = 50

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR models of the SRAMs at 1.35 GHz
[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram7_64x256 = 6.0

# Automotive grade maximum transition on data nets
[timing]
max_slew_ns = 0.075

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 1.6835
uncertainty_ns = [0.010, 0.050]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["pix_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# Die ports, to far adapters
[[timing.port]]
name = ["die*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# Pixel output and frame timing
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.675]
output_ns = [0.0, 0.675]

# Scan ports in functional mode, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Boundary drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained scanout of 3840x2160 at 120 Hz, 2 pixels per pixel clock at 594 MHz
[[goal]]
figure = "bench_scanout_gpixels_per_s"
min = 1.188

# Outline frozen with the RTL: 421.47 x 281.88 um, 1.5:1 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
min = 118700
max = 118900
