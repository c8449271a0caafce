# After the clock tree: release 2.1's steps, with the channel read port's output clock
# taken ahead before hold repair, as in release 3.0
source $::env(PROJECT_DIR)/flow/spare_dont_touch.tcl
source $::env(PROJECT_DIR)/flow/scan_restitch.tcl
source $::env(PROJECT_DIR)/flow/memory_clock_lead.tcl
source $::env(PROJECT_DIR)/flow/channel_output_clock.tcl
source $::env(PROJECT_DIR)/flow/cts_post.tcl
