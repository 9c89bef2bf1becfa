# Automotive grade derates and transition limits, sourced by every mode's SDC

# The kit's Liberty carries no OCV tables, so the derates below are the only ones in force.
# Cells get 5% OCV and 6% end-of-life aging on the late side.
set grade_ocv 0.05
set grade_aging 0.06
set cell_late [expr {(1.0 + $grade_ocv) * (1.0 + $grade_aging)}]
set cell_early [expr {1.0 - $grade_ocv}]
set net_late [expr {1.0 + $grade_ocv}]
set net_early [expr {1.0 - $grade_ocv}]

# The SRAM macros have typical views only, so they carry 10% more on both sides.
set macro_spread 0.10
set macro_late [expr {$cell_late * (1.0 + $macro_spread)}]
set macro_early [expr {$cell_early * (1.0 - $macro_spread)}]
set grade_macros {fakeram7_2048x39 fakeram7_64x256}

# Transition targets in ps
set data_transition 75.0
set clock_transition 50.0

# Kit libraries in use
if {![info exists ::env(FLOW_HOME)]} {
    error "grade.tcl: FLOW_HOME is not set, so the ASAP7 platform can't be found"
}
set kit_libraries [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set kit_files {}
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach corner {SS TT FF} {
            set found [glob -nocomplain -directory $kit_libraries asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
            if {![llength $found]} {
                error "grade.tcl: no $family $vt $corner library under $kit_libraries"
            }
            lappend kit_files {*}$found
        }
    }
}
foreach macro $grade_macros {
    set found [file join $kit_libraries $macro.lib]
    if {![file readable $found]} {
        error "grade.tcl: macro library $found is missing"
    }
    lappend kit_files $found
}

# Kit transition limit
# Only the header is read, up to the first cell. A compressed library needs zlib, which
# the synthesis interpreter lacks, so there it is passed over and the plain ones decide.
set kit_transition ""
set kit_read 0
foreach path $kit_files {
    set compressed [string match *.gz $path]
    if {$compressed && ![llength [info commands zlib]]} {
        continue
    }
    set channel [open $path r]
    if {$compressed} {
        zlib push gunzip $channel
    }
    set scale 1.0
    set limit ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(} $line]} {
            break
        }
        if {[regexp {time_unit\s*:\s*"1(ps|ns)"} $line -> unit]} {
            set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
        }
        regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> limit
    }
    close $channel
    if {$limit eq ""} {
        error "grade.tcl: $path gives no default_max_transition"
    }
    set limit [expr {$limit * $scale}]
    if {$kit_transition eq "" || $limit < $kit_transition} {
        set kit_transition $limit
    }
    incr kit_read
}
if {!$kit_read} {
    error "grade.tcl: none of the kit libraries under $kit_libraries could be read"
}

# Tighten only
set data_transition [expr {min($data_transition, $kit_transition)}]
set clock_transition [expr {min($clock_transition, $kit_transition)}]

# Cell and net derates
set_timing_derate -late -cell_delay $cell_late
set_timing_derate -early -cell_delay $cell_early
set_timing_derate -late -net_delay $net_late
set_timing_derate -early -net_delay $net_early

# SRAM macro derates
foreach macro $grade_macros {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {![llength $macro_cells]} {
        continue
    }
    set_timing_derate -late -cell_delay $macro_late $macro_cells
    set_timing_derate -early -cell_delay $macro_early $macro_cells
}

# Transition limits
set_max_transition $data_transition [current_design]
set_max_transition -clock_path $clock_transition [all_clocks]
