# Repair after global placement, ahead of legalization
# Hold is left for after the clock tree, since ideal clocks would size it wrongly.

set flow_dir [file dirname [info script]]
source [file join $flow_dir repair_limits.tcl]

# Legalize the buffers of repair_design
# Nets that cross the macro row get buffers in the rows round the keep-out, the only rows in the
# row's span, and nets into the channels get them over the macros. These join the nearest strip
# and move there, tens of microns, so they are legalized and their slews repaired again before
# setup repair.
source [file join $flow_dir keep_sides.tcl]
source [file join $flow_dir region_members.tcl]
detailed_placement
estimate_parasitics -placement
repair_limits $placed_margin
source [file join $flow_dir keep_sides.tcl]
source [file join $flow_dir region_members.tcl]

# Setup repair
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose

# Legalize and repair again, for the same reason
source [file join $flow_dir keep_sides.tcl]
source [file join $flow_dir region_members.tcl]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
report_worst_slack -max
report_tns
source [file join $flow_dir keep_sides.tcl]
source [file join $flow_dir region_members.tcl]
