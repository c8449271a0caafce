# After the clock tree: the channel read port's output clock ahead
# The east output flops must not be clocked late, since their data goes straight to the pins
# on the tightest port budget. The tree builder may hang their clock gate one buffer deeper
# than the bank gates that launch their data, and at 833 ps that took 139 hold cells on the
# output flops' data inputs (run fast-01, against 19 in release 2.1, whose gate sat on a
# leaf buffer). So the gate's clock pin is moved up to the net above its buffer, one level at
# a time, while the gate comes earlier and the output flops stay within the skew target of the
# latest register and keep 20 ps of setup slack at SS.

set block [ord::get_db_block]
set gate [$block findInst u_back.u_chan.u_output_gate.u_icg]
set skew_limit 40.0
set skew_reserve 5.0
set late_derate 1.05
set setup_floor 20.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc output_flop_pins {gate} {
  set clocks {}
  set data {}
  foreach pin [get_pins -of_objects [get_cells u_back.u_chan.chan_rsp_data*] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clocks $pin
    } elseif {[get_property $pin lib_pin_name] eq "D"} {
      lappend data $pin
    }
  }
  list $clocks $data
}

proc latest {pins} {
  set value 0.0
  foreach pin $pins {
    set value [expr {max($value, [get_property $pin arrival_max_rise])}]
  }
  return $value
}

proc worst_setup {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e9} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

if {$gate eq "NULL"} {
  error "channel output clock: no gate u_back.u_chan.u_output_gate.u_icg"
}
lassign [output_flop_pins $gate] clocks data
if {![llength $clocks] || ![llength $data]} {
  error "channel output clock: no output flops behind the gate"
}

set latest_register 0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
  }
}
set earliest_allowed [expr {$latest_register - ($skew_limit - $skew_reserve) / $late_derate}]

set before [latest $clocks]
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
  set now [latest $clocks]
  $clock disconnect
  $clock connect $upper
  estimate_parasitics -placement
  set after [latest $clocks]
  if {$after < $earliest_allowed || $after > $now - 1.0 || [worst_setup $data] < $setup_floor} {
    $clock disconnect
    $clock connect $lower
    estimate_parasitics -placement
    break
  }
  incr steps
}
puts [format "Channel output clock: %.1f -> %.1f ps at SS, %d levels up, latest register %.1f ps" \
  $before [latest $clocks] $steps $latest_register]
