# After the clock tree

set block [ord::get_db_block]

# Memory clock pins back on the register tree
# Each memory's pins go back on their clock gate, which is made strong enough for the
# memory's clock load (25 fF a pin, two on a register file): ICGx1 took up to 290 ps longer
# than the registers' leaves at the slow corner.
set db [ord::get_db]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name gate_name
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 971 "clock tree: clock gate $gate_name of $inst_name was removed"
  }
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  $pin connect [[$gate findITerm GCLK] getNet]
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
}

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

# Memory clocks on the register tree
# Each gate now sits on a leaf net of the register tree, so its memory is clocked the gate's
# delay after the registers beside it. While it is later than that by over 15 ps (half a buffer of the
# tree), the gate moves one level up the tree, to the input net of the buffer that drove it.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / max(1, [llength $pins])}
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

report_worst_slack -max
set register_mean [mean_arrival [all_registers -clock clk_core -clock_pins]]
puts [format "Clock tree: clk_core register clock pins, mean arrival %.1f" $register_mean]
set gates {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name gate_name
  dict lappend gates $gate_name "$inst_name/$pin_name"
}
dict for {gate_name pins} $gates {
  set gate [$block findInst $gate_name]
  set levels 0
  while {1} {
    set late [expr {[mean_arrival [get_pins $pins]] - $register_mean}]
    set driver [tree_driver [[$gate findITerm CLK] getNet]]
    if {$late <= 15 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set gate_clock [$gate findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    incr levels
  }
  puts [format "Clock tree: %-44s %2d levels up, %+6.1f ps against the registers" $gate_name $levels $late]
}
report_clock_latency

# Setup and hold at both corners, then legal places for the new cells
# The HB delay cells serve hold repair from here on.
unset_dont_use [get_lib_cells HB*]
repair_timing_helper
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
