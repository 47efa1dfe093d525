# After global routing

# Split the clock nets whose far loads lag on global-route parasitics
source $::env(MDE_ROOT)/flow/cts_balance.tcl
source $::env(MDE_ROOT)/flow/clock_split.tcl
global_route -start_incremental
mde_split_clock_nets $::env(MDE_CLOCK_SPLIT_LAG) clock_split
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_split.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
