# Routed timing with extracted parasitics

set report $::env(REPORTS_DIR)/6_final_timing.rpt
close [open $report w]
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report
puts [exec head -5 $report]
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3 >> $report
