# Timing view of one corner, and the LEF abstract
# Each corner's view is written in a session of its own: with several corners loaded, a fast view
# took the slow clock-to-output and would hide hold misses at the parent.

foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Timer settings of the make include, which time the block as sign-off does
eval $::env(VIEW_TIMER)

write_timing_model $::env(VIEW_LIBERTY)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
