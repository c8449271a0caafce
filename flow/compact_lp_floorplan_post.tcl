# After the floorplan: the block's own steps, then every clock gate's test enable on scan_en
source $::env(PROJECT_DIR)/flow/floorplan_post.tcl
source $::env(PROJECT_DIR)/flow/gate_test_enable.tcl
