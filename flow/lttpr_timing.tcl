source flow/lttpr.tcl
source flow/kit.tcl
read_liberty $::env(PARTITION_VIEWS)/${partition}_ss.lib

read_db $::env(IN_DB)
read_constraints $func_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(OUT_DIR)/timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
