# Before global routing: the block's own steps, then power recovery without its report
source $::env(PROJECT_DIR)/flow/grt_pre.tcl

source $::env(PROJECT_DIR)/flow/merge_delay_cells.tcl

# The flow's power recovery first prints report_power, which the layout tool refuses with
# several corners loaded (STA-0103, no scene named), so the stage would stop there. The
# recovery itself runs as the flow has it. The stage calls it after the last hold repair,
# between the incremental routes, so the delay cells are merged there too.
proc ::recover_power_helper {} {
  if {$::env(RECOVER_POWER) != 0} {
    puts "Power recovery on $::env(RECOVER_POWER)% of the paths with slack to spare"
    repair_timing -recover_power $::env(RECOVER_POWER) -verbose
  }
  ::merge_delay_cells
  estimate_parasitics -global_routing
  repair_timing_helper -hold
  detailed_placement
}
