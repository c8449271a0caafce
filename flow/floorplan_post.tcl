# After the floorplan: constraints checked, then every flop made a scan flop
source $::env(PROJECT_DIR)/flow/constraint_check.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
