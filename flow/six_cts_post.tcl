# After the clock tree: release 2.1's steps, with the channel read port's output clock gate
# and the window fetch's table gate hung higher before hold repair
source $::env(PROJECT_DIR)/flow/spare_dont_touch.tcl
source $::env(PROJECT_DIR)/flow/scan_restitch.tcl
source $::env(PROJECT_DIR)/flow/memory_clock_lead.tcl
source $::env(PROJECT_DIR)/flow/gate_lift.tcl
source $::env(PROJECT_DIR)/flow/cts_post.tcl
