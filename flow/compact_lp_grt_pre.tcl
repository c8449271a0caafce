# Before global routing: the block's own steps, then power recovery without its report
source $::env(PROJECT_DIR)/flow/grt_pre.tcl

# The flow's power recovery first prints report_power, which the layout tool refuses with
# several corners loaded (STA-0103, no scene named), so the stage would stop there. The
# recovery itself runs as the flow has it.
proc ::recover_power_helper {} {
  if {$::env(RECOVER_POWER) == 0} {
    return
  }
  puts "Power recovery on $::env(RECOVER_POWER)% of the paths with slack to spare"
  repair_timing -recover_power $::env(RECOVER_POWER) -verbose
}
