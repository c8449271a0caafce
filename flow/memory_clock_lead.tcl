# After the clock tree: memory clocks ahead of their launching registers
# The memories need 50 ps of hold on every input, and most of their inputs have setup slack
# to spare at SS (run hold-02), so each memory clock is taken earlier, step by step, as long
# as the memory stays within the plan's 40 ps of skew of the latest register at the slow
# corner and its inputs keep 20 ps of setup slack.
# A step takes out a buffer with no other load that the tree builder put above the memory's
# clock gate, or then the buffers between the gate and its pins, so that the ICGx5 drives the
# pins as planned. A gate is not hung higher on a buffer that other sinks share: run
# compact-lp-06 did that, and the netlist simulation without cell delays then clocked those
# memories ahead of the flops that capture their read data, which took the new word. Run it before hold repair. The estimates after the tree miss most of
# the memory inputs that fall short once routed, so the steps do not wait for a hold miss.

set block [ord::get_db_block]
set skew_limit 40.0
# The routed tree spreads wider than its placement estimate (run compact-02: 20.3 ps to 24.8 ps
# at SS), so 5 ps of the limit are kept back.
set skew_reserve 5.0
set late_derate 1.05

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  $net getFirstOutput
}

proc loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm getIoType] eq "INPUT"} { set iterm } else { continue } }
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

# Latest register at the slow corner
set latest 0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
}
set earliest_allowed [expr {$latest - ($skew_limit - $skew_reserve) / $late_derate}]
puts [format "Memory clocks: latest register %.1f ps at SS, memory clocks kept at %.1f ps or later" $latest $earliest_allowed]

# Memories with their clock pins, data inputs and clock gate
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clocks {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clocks $iterm
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $clocks]} {
    lappend memories [list $inst $clocks $inputs]
  }
}

proc worst_hold {inputs} {
  set worst 1e9
  foreach iterm $inputs {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
    if {$slack ne "" && $slack < 1e9} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# An earlier memory clock takes its lead out of the setup slack of the paths into the
# memory, so a step must also leave them this much at SS.
set setup_floor 20.0

proc worst_setup {inputs} {
  set worst 1e9
  foreach iterm $inputs {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "" && $slack < 1e9} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc latest_pin {clocks} {
  set value 0.0
  foreach iterm $clocks {
    set value [expr {max($value, [arrival $iterm])}]
  }
  return $value
}

# The clock gate above the pins, and the buffers between them
proc gate_of {clocks} {
  set buffers {}
  set gate NULL
  foreach iterm $clocks {
    set source [driver [$iterm getNet]]
    while {$source ne "NULL" && [is_buffer [$source getInst]]} {
      if {[llength [loads [$source getNet]]] > 2} {
        return [list NULL {}]
      }
      lappend buffers [$source getInst]
      set source [driver [[input_of [$source getInst]] getNet]]
    }
    if {$source eq "NULL" || ![string match ICG* [[[$source getInst] getMaster] getName]]} {
      return [list NULL {}]
    }
    set gate [$source getInst]
  }
  list $gate [lsort -unique $buffers]
}

# A step is tried with the cells it frees left in place, unloaded, and is taken back if the
# memory clock comes out earlier than the skew limit allows, or no earlier than before. The
# second happens on a register file, whose two clock pins are too far apart for the gate alone.
proc connect_all {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc remove_unloaded {insts} {
  foreach inst $insts {
    set output [[$inst getFirstOutput] getNet]
    if {[llength [loads $output]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}

set moved 0
foreach memory $memories {
  lassign $memory inst clocks inputs
  set name [$inst getName]
  lassign [gate_of $clocks] gate buffers
  if {$gate eq "NULL"} {
    utl::warn FLW 971 "memory clocks: $name has no clock gate of its own above its clock pins, left as it is"
    continue
  }
  set before [latest_pin $clocks]
  set slack_before [worst_hold $inputs]
  set steps {}
  set tried_buffers 0
  set taps_done 0
  while 1 {
    set now [latest_pin $clocks]
    set gate_clock [$gate findITerm CLK]
    set tap [driver [$gate_clock getNet]]
    if {!$taps_done && $tap ne "NULL" && [is_buffer [$tap getInst]] && [llength [loads [$gate_clock getNet]]] == 1} {
      set lower [$gate_clock getNet]
      connect_all [list $gate_clock] [[input_of [$tap getInst]] getNet]
      set undo { connect_all [list $gate_clock] $lower }
      set freed [list [$tap getInst]]
      set step "tap [[$tap getInst] getName]"
    } elseif {[llength $buffers] && !$tried_buffers} {
      set nets [lmap iterm $clocks { $iterm getNet }]
      connect_all $clocks [[$gate findITerm GCLK] getNet]
      set undo {
        foreach iterm $clocks net $nets {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set freed $buffers
      set step "[llength $buffers] buffers behind the gate"
      set tried_buffers 1
    } else {
      break
    }
    estimate_parasitics -placement
    set after [latest_pin $clocks]
    if {$after < $earliest_allowed || $after > $now - 1.0 || [worst_setup $inputs] < $setup_floor} {
      eval $undo
      estimate_parasitics -placement
      set taps_done 1
      continue
    }
    remove_unloaded $freed
    lappend steps $step
  }
  if {[llength $steps]} {
    incr moved
  }
  puts [format "Memory clocks: %-44s %6.1f -> %6.1f ps at SS, worst input hold %6.1f -> %6.1f ps; %s" $name \
    $before [latest_pin $clocks] $slack_before [worst_hold $inputs] [expr {[llength $steps] ? [join $steps ", "] : "unchanged"}]]
}
puts "Memory clocks: $moved of [llength $memories] memories clocked earlier"
