# Timing of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set report $::env(REPORT_FILE)
file delete $report

# Report the worst slacks, the total and the slow corner's worst paths
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -sort_by_slack >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report

# Report endpoints without a constraint and design rule misses
check_setup -verbose -unconstrained_endpoints >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
