# After the clock tree: spare flops held, chains stitched again by leaf, memory clocks ahead,
# then the block's own steps
source $::env(PROJECT_DIR)/flow/spare_dont_touch.tcl
source $::env(PROJECT_DIR)/flow/scan_restitch.tcl
source $::env(PROJECT_DIR)/flow/memory_clock_lead.tcl
source $::env(PROJECT_DIR)/flow/cts_post.tcl
