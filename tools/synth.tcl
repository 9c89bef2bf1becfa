# gatesyn script: the scanout assembler, or one of its units, at the ASAP7 slow corner
#
#   gatesyn tools/synth.tcl OUT_DIR TOP SDC PARAMETERS SOURCES..
#
# PARAMETERS is a Tcl list of NAME=VALUE overrides of the top's parameters, empty for none.

lassign $argv out_dir top sdc parameters
set sources [lrange $argv 4 end]
file mkdir $out_dir

# Threads
if {[info exists ::env(SYNTH_THREADS)]} {
    set_thread_count $::env(SYNTH_THREADS)
}

# Libraries
# The first library sets the units (ps, fF), so the macros, whose Liberty is in ns, come last.
set platform [file join $::env(FLOW_HOME) platforms asap7]
set kit [file join $platform lib NLDM]
set libraries {}
foreach vt {R L SL} {
    lappend libraries \
        $kit/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $kit/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macros {fakeram7_2048x39 fakeram7_64x256}
foreach macro $macros {
    lappend libraries $kit/$macro.lib
}
foreach library $libraries {
    if {![file readable $library]} {
        error "library $library is missing"
    }
    read_liberty $library
}

# Cells
# The platform bars the weakest sizes to ease routing. Flip-flops are held to those with a scan
# twin (DFFHQN, swapped for SDFH after the floorplan) and, where the RTL asks for an asynchronous
# reset, DFFASRHQNx1. Scan flops, clock gates and latches come only from the RTL or later steps.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DHL* DLL*
    DFFHQx4* DFFLQ*
}

# Layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Registers
# The RTL equivalence check pairs registers by name and can't follow merged constant or equal
# registers, and the scan chains and equivalence checks read stored values, so keep both.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Units are kept so that every cell carries its unit's path, but logic is still optimized
# across their borders.
set_keep_hierarchy -all -across

# Sources
set overrides {}
foreach parameter $parameters {
    lappend overrides -parameter $parameter
}
read_rtl -top $top {*}$overrides {*}$sources

# Constraints
# The SDC reads the kit's Liberty headers and the port budget procedures, so both folders are opened to it.
set ::env(PLATFORM_DIR) $platform
read_sdc -read_dir /opt/signoff $sdc

# Clock gates
# An instantiated gate whose enable is constant would be removed, so every one is kept. The
# filter warns that registers have no cell yet, which is expected here.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
synthesize -effort high -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv

# Netlist
write_netlist -flat -paths $out_dir/$top.v
