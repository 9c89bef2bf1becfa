# Sign-off configuration of the scanout assembler
include = "signoff/scanout_assembler.limits.toml"
design = "design.json"

[files]
synth = "build/synth/scanout_assembler.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
