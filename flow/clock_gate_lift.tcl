# After the clock tree: gated branches earlier where their registers miss hold
# The tree builder balances the branches behind clock gates coarsely. A gate hung a level
# deeper than the registers that launch its registers' data costs a delay cell on each data
# input (run six-01: 252 hold cells on the window fetch's current table in one layout, 349
# on the engines' done slots in another). So, before hold repair, each gate whose registers
# miss hold has its clock pin moved up to the net above its buffer, one level at a time, for
# as long as the design's hold shortfall falls, its registers stay within the plan's skew of
# the latest register and keep 20 ps of setup slack at SS.

set block [ord::get_db_block]
set skew_limit 40.0
set skew_reserve 5.0
set late_derate 1.05
set setup_floor 20.0
set hold_margin $::env(HOLD_SLACK_MARGIN)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc hold_shortfall {} {
  expr {-[sta::time_sta_ui [sta::total_negative_slack_cmd min]]}
}

proc pin_value {iterm property} {
  set value [get_property [sta::db_to_sta_pin $iterm] $property]
  if {$value eq "" || $value > 1e9} {
    return 1e9
  }
  return $value
}

# The registers that a gate clocks, through the tree's buffers
proc gate_registers {gate} {
  set registers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match {[DS]DF*} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc registers_state {registers hold_margin} {
  set earliest 1e9
  set latest -1e9
  set setup 1e9
  set missing 0
  foreach inst $registers {
    set arrival [pin_value [$inst findITerm CLK] arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    set data [$inst findITerm D]
    set setup [expr {min($setup, [pin_value $data slack_max])}]
    if {[pin_value $data slack_min] < $hold_margin} {
      incr missing
    }
  }
  list $earliest $latest $setup $missing
}

set latest_register 0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
  }
}
set earliest_allowed [expr {$latest_register - ($skew_limit - $skew_reserve) / $late_derate}]

# Gates whose registers miss hold, most misses first
set candidates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set registers [gate_registers $gate]
  if {![llength $registers]} {
    continue
  }
  set missing [lindex [registers_state $registers $hold_margin] 3]
  if {$missing > 0} {
    lappend candidates [list $gate $registers $missing]
  }
}
set candidates [lsort -integer -decreasing -index 2 $candidates]

set shortfall [hold_shortfall]
puts [format "Clock gate lift: %d gates with registers that miss hold, shortfall %.1f ps, latest register %.1f ps" \
  [llength $candidates] $shortfall $latest_register]
set lifted 0
set removed 0
foreach candidate $candidates {
  lassign $candidate gate registers missing
  set steps 0
  while 1 {
    set clock [$gate findITerm CLK]
    set lower [$clock getNet]
    set source [$lower getFirstOutput]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$source getInst] findITerm A] getNet]
    if {[$upper getFirstOutput] eq "NULL"} {
      break
    }
    lassign [registers_state $registers $hold_margin] before_earliest before_latest before_setup before_missing
    $clock disconnect
    $clock connect $upper
    estimate_parasitics -placement
    lassign [registers_state $registers $hold_margin] earliest latest setup now_missing
    set now [hold_shortfall]
    if {$earliest < $earliest_allowed || $latest > $before_latest - 1.0 || $setup < min($setup_floor, $before_setup)
        || $now > $shortfall - 1.0} {
      $clock disconnect
      $clock connect $lower
      estimate_parasitics -placement
      break
    }
    set shortfall $now
    incr steps

    # A buffer left with no load goes, with its net
    if {![llength [lmap iterm [$lower getITerms] { if {[$iterm getIoType] eq "INPUT"} { set iterm } else { continue } }]]} {
      set buffer [$source getInst]
      [$buffer findITerm A] disconnect
      $source disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $lower
      incr removed
    }
  }
  if {$steps} {
    incr lifted
    puts [format "Clock gate lift: %-48s %d levels up, %d of %d registers missed hold, shortfall now %.1f ps" \
      [$gate getName] $steps $missing [llength $registers] $shortfall]
  }
}
estimate_parasitics -placement
puts [format "Clock gate lift: %d gates lifted, %d buffers left without load removed, hold shortfall %.1f ps" \
  $lifted $removed [hold_shortfall]]
