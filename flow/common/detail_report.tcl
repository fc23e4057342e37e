# Placed timing and utilization

# RAM diodes after the resizer's repair
source $::env(FLOW_DIR)/common/floorplan_ram_diodes.tcl
follow_ram_diodes

# The detailed placement step reads the platform's parasitics, so read ours again
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_5_place_dp_timing.rpt
close [open $report w]
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 >> $report
puts [exec head -5 $report]
