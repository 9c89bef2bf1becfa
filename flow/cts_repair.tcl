# Timing repair behind the clock tree
# The port budgets count from the registers' mean clock arrival, which exists only once the tree
# is built, so the constraints are read again before setup and hold repair.

set flow_dir [file dirname [info script]]
# The tree's fanout bound (flow/cts_macros.tcl) is lifted: the SDC has no fanout limit, and the
# timer has no command that takes one back, so it is set far above any net's fanout. The stages'
# own SDC copies carry that line.
set_max_fanout 1000000 [current_design]
source [file join $flow_dir cts_macro_leaves.tcl]
source [file join $flow_dir cts_slew.tcl]

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
# The platform bars the HB delay cells with its weak cells, and repair would use them as slow
# buffers everywhere. Hold repair gets them here: with buffers alone the die-port inputs took
# three cells a bit (3,570 at 1,100 inputs), and the hold cells crowded the pin corners until
# global routing failed there.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
source [file join $flow_dir keep_sides.tcl]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
