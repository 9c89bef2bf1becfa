# Timing and area of the legalized placement

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set registers [all_registers]
set die_inputs [get_ports -filter "direction == input" {die* disp_*}]
set die_outputs [get_ports -filter "direction == output" {die* disp_*}]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
set channel [open $report a]
puts $channel "\nRegister to register"
close $channel
report_checks -path_delay max -from $registers -to $registers -format end -group_path_count 40 -sort_by_slack >> $report
set channel [open $report a]
puts $channel "\nDie and display inputs"
close $channel
report_checks -path_delay max -from $die_inputs -format end -group_path_count 20 -sort_by_slack >> $report
set channel [open $report a]
puts $channel "\nDie and display outputs"
close $channel
report_checks -path_delay max -to $die_outputs -format end -group_path_count 20 -sort_by_slack >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_design_area >> $report

report_tns
report_worst_slack -max
report_design_area
