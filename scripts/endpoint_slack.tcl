# Setup slack of every endpoint of a layout database at one corner, and the worst path of each
# endpoint under a slack bound, for the grade's timing records
# The session reads the corner's libraries, the database, the constraints (after the tree,
# with the port budgets from the mean register clock arrival) and the parasitics of the
# stage: the final layout's extracted SPEF, global routes for a globally routed database,
# placement otherwise.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count 4

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(LAYOUT_DB)
source $platform/setRC.tcl
# Before the tree the clocks are ideal, and the port budgets count from the clock source.
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {$::env(PARASITICS) eq "spef"} {
  read_spef $::env(LAYOUT_SPEF)
} elseif {$::env(PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_tns -digits 1

# Every endpoint's worst setup slack
set out [open $::env(ENDPOINT_OUT) w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [[$path_end vertex] pin]
  puts $out "[get_full_name $pin]\t[format %.1f [expr {[$path_end slack] * 1e12}]]"
}
close $out

# The worst path of each endpoint under the bound (SLACK_MAX, in the libraries' unit, ps),
# with its points
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX) -format json > $::env(PATH_OUT)
