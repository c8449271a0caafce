# Placement checks
check_placement -verbose
source $::env(PROJECT_DIR)/flow/macro_check.tcl
source $::env(PROJECT_DIR)/flow/supply_check.tcl
source $::env(PROJECT_DIR)/flow/constraint_check.tcl

# Placed timing at both corners
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
tee -file $report { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 }
tee -append -file $report { report_checks -path_delay min -group_path_count 3 -digits 1 }
tee -append -file $report { report_worst_slack -max -digits 1 }
tee -append -file $report { report_tns -max -digits 1 }
tee -append -file $report { report_worst_slack -min -digits 1 }
tee -append -file $report { report_tns -min -digits 1 }

write_def $::env(RESULTS_DIR)/3_place.def
