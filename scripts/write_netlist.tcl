# Gate netlist and DEF of a saved stage, for the netlist and layout checks
read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_NETLIST)
write_def $::env(STAGE_DEF)
