# DEF of a saved stage, for the picture and the floorplan check
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
