# Floorplan of the compact derivative: memories first, then the pins that face them
source $::env(PROJECT_DIR)/flow/compact_macro_place.tcl
source $::env(PROJECT_DIR)/flow/compact_pins.tcl
