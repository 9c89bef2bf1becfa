# Setup repair after global placement, ahead of legalization
# Hold is left for after the clock tree, since ideal clocks would size it wrongly.

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
report_worst_slack -max
report_tns
