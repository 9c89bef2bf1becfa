# Sign-off configuration of the scanout assembler
include = ["signoff/scanout_assembler.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The timing audit runs on one thread and took over 60 minutes on release 1.5 with the machine
# loaded by a CI run as well, so every time-out is six times the base
patience = 6

# The layout's folder; -D layout=FOLDER judges another run
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/scanout_assembler.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Line buffers and receive buffers, with our own behavioural models
[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their ports are inserted after the floorplan; the RTL ties scan_out low"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.rst_n_out", "u_core_reset_sync.stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously at its pin and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync.rst_n_out", "u_pix_reset_sync.stage"]
modes = ["func"]
reason = "the pixel reset is asserted asynchronously at its pin and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.rst_n_out"]
to = ["u_pixel_fifo.u_read_peer_reset.rst_n_out", "u_pixel_fifo.u_read_peer_reset.stage"]
modes = ["func"]
reason = "the core reset clears the pixel FIFO's read side at once, through a reset synchronizer of the pixel clock, so the display takes no word after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_pix_reset_sync.rst_n_out"]
to = ["u_pixel_fifo.u_write_peer_sync.stage"]
reason = "the pixel reset reaches the core clock only as a level through a two-flop synchronizer, so fence control's frame decision and the FIFO's write side never capture its assertion between core edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_display_port.vblank", "u_pixel_fifo.read_gray", "u_pixel_fifo.write_gray"]
reason = "the vertical blank level and the FIFO's Gray-coded pointers enter the other clock through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.memory"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it, and is held while it is read"

# The bench holds twelve runs, so the lock edge run of the same bench stands on its own
[[extra_bench]]
top = "scanout_assembler_tb"
files = ["tb/scanout_tb_pkg.sv", "tb/die_agent_pkg.sv", "tb/display_agent_pkg.sv", "tb/scanout_assembler_tb.sv"]
timescale = "1ns/10fs"
plusargs = ["+test=lock_edge +lanes=2"]
