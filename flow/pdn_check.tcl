# Supply check
# The platform leaves M8 and M9 without resistance, which the grid check needs; these are
# the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set ::supply_check_floorplan 1
source $::env(PROJECT_DIR)/flow/supply_check.tcl
source $::env(PROJECT_DIR)/flow/macro_check.tcl

write_def $::env(RESULTS_DIR)/2_floorplan.def
