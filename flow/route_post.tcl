# After detailed routing: the timing ECO, then the routed DEF
source $::env(PROJECT_DIR)/flow/eco.tcl
write_def $::env(RESULTS_DIR)/5_2_route.def
