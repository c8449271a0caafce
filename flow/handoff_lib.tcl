# Timing model of the final layout at one corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Constraints on the routed tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name sandbank_srs $::env(HANDOFF_LIB)
