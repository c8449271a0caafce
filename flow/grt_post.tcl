# After global routing
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
tee -file $report { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 }
tee -append -file $report { report_checks -path_delay min -group_path_count 5 -digits 1 }
tee -append -file $report { report_worst_slack -max -digits 1 }
tee -append -file $report { report_tns -max -digits 1 }
tee -append -file $report { report_worst_slack -min -digits 1 }
tee -append -file $report { report_tns -min -digits 1 }

write_def $::env(RESULTS_DIR)/5_1_grt.def
