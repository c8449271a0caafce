# Floorplan: memories first, then the pins that face them
source $::env(PROJECT_DIR)/flow/macro_place.tcl
source $::env(PROJECT_DIR)/flow/pins.tcl
