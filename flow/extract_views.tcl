# Parasitics of the final layout, extracted as sign-off extracts them
# The flow's final SPEF comes from another extractor. On the reference layout it put the core
# clock's registers about 4 ps earlier at SS than this one, where the block closes setup with
# under 1 ps, so the views hand over this extraction and are timed with it.

set platform [file join $::env(FLOW_HOME) platforms asap7]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# Via resistance from the platform's wire values, whose units come with a library
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
    if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
        error "extract_views.tcl: via $layer has no resistance"
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
