# After the clock tree: release 2.1's steps, with the gated branches whose registers miss hold
# taken earlier before hold repair
source $::env(PROJECT_DIR)/flow/spare_dont_touch.tcl
source $::env(PROJECT_DIR)/flow/scan_restitch.tcl
source $::env(PROJECT_DIR)/flow/memory_clock_lead.tcl
source $::env(PROJECT_DIR)/flow/clock_gate_lift.tcl
source $::env(PROJECT_DIR)/flow/cts_post.tcl
