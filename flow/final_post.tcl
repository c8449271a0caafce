# After the final report
# The stock report reads the SPEF once for every corner. Each corner reads it on its own
# here, the constraints are read again on the extracted wires, and setup and hold are
# reported by corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/6_final_timing.rpt
file delete -force $report
foreach corner {slow fast} {
  foreach delay {max min} {
    tee -append -file $report "report_checks -path_delay $delay -corner $corner -format end -group_path_count 1 -digits 1"
  }
}
tee -append -file $report { report_worst_slack -max -digits 1 }
tee -append -file $report { report_tns -max -digits 1 }
tee -append -file $report { report_worst_slack -min -digits 1 }
tee -append -file $report { report_tns -min -digits 1 }
tee -append -file $report { report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 }
tee -append -file $report { report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 }
tee -append -file $report { report_clock_latency }
tee -append -file $report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
tee -append -file $report { report_design_area }
