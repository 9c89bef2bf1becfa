# Picture of a placed DEF, drawn offscreen in batch mode
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
save_image -resolution 0.25 $::env(STAGE_IMAGE)
