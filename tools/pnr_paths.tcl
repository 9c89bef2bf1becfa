# laypnr: the worst late path of each register or port within 100 ps of failing, at the slow corner
#
#   STAGE_ODB=... STAGE_SDC=... PATHS_REPORT=... laypnr -no_init -exit tools/pnr_paths.tcl

set platform [file join $::env(FLOW_HOME) platforms asap7]
foreach vt {RVT LVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        read_liberty $library
    }
}
foreach macro {fakeram7_2048x39 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_failing_paths -format tsv -slack_max 100 -file $::env(PATHS_REPORT)
report_worst_slack -max
report_tns
