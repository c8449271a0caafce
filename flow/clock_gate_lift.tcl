# After the clock tree: gated branches earlier where their registers miss hold
# The tree builder balances the branches behind clock gates coarsely. A gate hung on a later
# net than the registers that launch its registers' data costs a delay cell on each data
# input (run six-01: 252 hold cells on the window fetch's current table, which copies the
# fetch buffer through an inverter). Hanging such a gate one level higher takes 25 to 40 ps
# off its registers, and the registers that they feed then lose more hold slack than the
# gate's own gain (run six-02). So, before hold repair, each gate whose registers fall short
# of the hold slack aimed at is tried on the nearby nets of the ungated tree that arrive
# 2 to 40 ps earlier than its own, and goes to the one that cuts the shortfall most: its
# registers' gain must be at least twice what the registers that they feed lose, and its
# registers must stay within the plan's skew of the latest register and keep 20 ps of setup
# slack at SS (or what they had).

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set skew_limit 40.0
set skew_reserve 5.0
set late_derate 1.05
set setup_floor 20.0
set reach [expr {40 * $micron}]
set shift_least 2.0
set shift_most 40.0

# The slack aimed at (CLOCK_GATE_LIFT_SLACK, by default the flow's hold margin), on the wires
# of a first global route when CLOCK_GATE_LIFT_ROUTES is set, since hold repair after global
# routing pads the ends that meet hold narrowly there.
set hold_margin [expr {[info exists ::env(CLOCK_GATE_LIFT_SLACK)] ? $::env(CLOCK_GATE_LIFT_SLACK) : $::env(HOLD_SLACK_MARGIN)}]
set use_routes [expr {[info exists ::env(CLOCK_GATE_LIFT_ROUTES)] && $::env(CLOCK_GATE_LIFT_ROUTES)}]

proc update_parasitics {use_routes} {
  if {$use_routes} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set_propagated_clock [all_clocks]
if {$use_routes} {
  global_route -allow_congestion
}
update_parasitics $use_routes

proc pin_value {iterm property} {
  set value [get_property [sta::db_to_sta_pin $iterm] $property]
  if {$value eq "" || $value > 1e9} {
    return 1e9
  }
  return $value
}

# Hold shortfall of a set of pins under the slack aimed at
proc shortfall_of {pins hold_margin} {
  set total 0.0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold_margin} {
      set total [expr {$total + $hold_margin - $slack}]
    }
  }
  return $total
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

# The ends that a gate's registers feed, its own registers' data inputs left out
proc downstream_ends {registers} {
  set outputs {}
  set own {}
  foreach inst $registers {
    foreach name {Q QN} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend outputs [sta::db_to_sta_pin $iterm]
      }
    }
    dict set own [get_full_name [sta::db_to_sta_pin [$inst findITerm D]]] 1
  }
  if {![llength $outputs]} {
    return {}
  }
  lmap pin [get_fanout -from $outputs -endpoints_only] {
    if {[dict exists $own [get_full_name $pin]]} { continue }
    set pin
  }
}

proc registers_state {registers hold_margin} {
  set earliest 1e9
  set latest -1e9
  set setup 1e9
  set missing 0
  set shortfall 0.0
  foreach inst $registers {
    set arrival [pin_value [$inst findITerm CLK] arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    set data [$inst findITerm D]
    set setup [expr {min($setup, [pin_value $data slack_max])}]
    set hold [pin_value $data slack_min]
    if {$hold < $hold_margin} {
      incr missing
      set shortfall [expr {$shortfall + $hold_margin - $hold}]
    }
  }
  list $earliest $latest $setup $missing $shortfall
}

# A gate's clock pin to another net, with that net routed again when routes are in use
proc move_clock {clock net use_routes} {
  if {$use_routes} {
    global_route -start_incremental
  }
  $clock disconnect
  $clock connect $net
  if {$use_routes} {
    global_route -end_incremental -allow_congestion
  }
  update_parasitics $use_routes
}

# The ungated tree: the nets from the clock pin down through buffers alone, each with the
# arrival and place of its driver
proc ungated_nets {block} {
  set found {}
  set pending [list [[$block findBTerm clk_core] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set source [$net getFirstOutput]
    if {$source ne "NULL"} {
      lassign [[$source getInst] getLocation] x y
      lappend found [list $net [pin_value $source arrival_max_rise] $x $y]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

set latest_register 0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
  }
}
set earliest_allowed [expr {$latest_register - ($skew_limit - $skew_reserve) / $late_derate}]

# Gates whose registers fall short, the largest shortfall first
set candidates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set registers [gate_registers $gate]
  if {![llength $registers]} {
    continue
  }
  lassign [registers_state $registers $hold_margin] earliest latest setup missing shortfall
  if {$missing > 0} {
    lappend candidates [list $gate $registers $shortfall]
  }
}
set candidates [lsort -real -decreasing -index 2 $candidates]
puts [format "Clock gate lift: %d gates with registers under %.1f ps of hold slack, latest register %.1f ps" \
  [llength $candidates] $hold_margin $latest_register]

set moved 0
foreach candidate $candidates {
  lassign $candidate gate registers
  set clock [$gate findITerm CLK]
  set home [$clock getNet]
  set source [$home getFirstOutput]
  if {$source eq "NULL"} {
    continue
  }
  set home_arrival [pin_value $source arrival_max_rise]
  lassign [$gate getLocation] gate_x gate_y
  set downstream [downstream_ends $registers]
  lassign [registers_state $registers $hold_margin] before_earliest before_latest before_setup before_missing before_shortfall
  set before_downstream [shortfall_of $downstream $hold_margin]

  # The nearby ungated nets that arrive earlier, the smallest change first
  set nets {}
  foreach entry [ungated_nets $block] {
    lassign $entry net arrival x y
    set shift [expr {$home_arrival - $arrival}]
    if {$net ne $home && $shift >= $shift_least && $shift <= $shift_most
        && abs($x - $gate_x) + abs($y - $gate_y) <= $reach} {
      lappend nets [list $net $shift]
    }
  }
  set nets [lrange [lsort -real -index 1 $nets] 0 5]

  set best {}
  set best_gain 0.0
  foreach entry $nets {
    lassign $entry net shift
    move_clock $clock $net $use_routes
    lassign [registers_state $registers $hold_margin] earliest latest setup missing shortfall
    set gain [expr {$before_shortfall - $shortfall}]
    set loss [expr {[shortfall_of $downstream $hold_margin] - $before_downstream}]
    if {$earliest >= $earliest_allowed && $latest <= $before_latest - 1.0 && $setup >= min($setup_floor, $before_setup)
        && $gain >= 2.0 * max($loss, 0.0) && $gain - max($loss, 0.0) > $best_gain + 1.0} {
      set best [list $net $shift $gain $loss]
      set best_gain [expr {$gain - max($loss, 0.0)}]
    }
  }
  if {[llength $best]} {
    lassign $best net shift gain loss
    move_clock $clock $net $use_routes
    incr moved
    puts [format "Clock gate lift: %-48s to %s, %.1f ps earlier, shortfall %.1f ps less, %.1f ps more where its registers feed" \
      [$gate getName] [$net getName] $shift $gain $loss]

    # A buffer left with no load goes, with its net
    if {![llength [lmap iterm [$home getITerms] { if {[$iterm getIoType] eq "INPUT"} { set iterm } else { continue } }]]} {
      set buffer [$source getInst]
      [$buffer findITerm A] disconnect
      $source disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $home
      update_parasitics $use_routes
    }
  } else {
    move_clock $clock $home $use_routes
    puts [format "Clock gate lift: %-48s stays, %d nets tried" [$gate getName] [llength $nets]]
  }
}
puts [format "Clock gate lift: %d gates moved" $moved]
