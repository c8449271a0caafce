# After the clock tree

set block [ord::get_db_block]

# Clock trunk
# The tree's root buffer stands at the clk_core pin on the south edge and drives the first
# branches near the centre. That trunk, and the pin's own net, take double width and double
# spacing on the clock layers (M4 to M7).
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets [list [[$block findBTerm clk_core] getNet]]
foreach iterm [[lindex $trunk_nets 0] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_nets [[[$iterm getInst] findITerm Y] getNet]
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock tree: trunk nets [lmap net $trunk_nets { $net getName }]"

# Constraints again
# Port budgets follow the built tree: at_mean_arrival now gives each port the registers'
# mean clock arrival at every corner.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memory clocks against the registers
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / max(1, [llength $pins])}
}

report_worst_slack -max
set register_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set register_mean [mean_arrival $register_pins]
set arrivals [lmap pin $register_pins { get_property $pin arrival_max_rise }]
puts [format "Clock tree: clk_core registers from %.1f to %.1f ps, mean %.1f" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $register_mean]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]] {
  if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "Clock tree: %-56s %6.1f ps (%+.1f)" [get_full_name $pin] $arrival [expr {$arrival - $register_mean}]]
  }
}
report_clock_latency

# Setup and hold at both corners, then legal places for the new cells
# The HB delay cells serve hold repair from here on. A variant that sets
# HOLD_CELLS_AFTER_SETUP repairs setup first with them still barred, because setup repair
# otherwise sizes port buffers down to HB1 delay cells where a port has slack to spare.
if {[info exists ::env(HOLD_CELLS_AFTER_SETUP)]} {
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells HB*]
  repair_timing_helper -hold
} else {
  unset_dont_use [get_lib_cells HB*]
  repair_timing_helper
}
detailed_placement
check_placement -verbose

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
tee -file $report { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 }
tee -append -file $report { report_checks -path_delay min -group_path_count 5 -digits 1 }
tee -append -file $report { report_worst_slack -max -digits 1 }
tee -append -file $report { report_tns -max -digits 1 }
tee -append -file $report { report_worst_slack -min -digits 1 }
tee -append -file $report { report_tns -min -digits 1 }
tee -append -file $report { report_clock_latency }

write_def $::env(RESULTS_DIR)/4_cts.def
