# After the clock tree: named clock gates hung higher before hold repair
# The tree builder may hang a clock gate a level deeper than the gates of the registers that
# launch its registers' data, and every data input behind it then takes hold cells. In
# release 2.2 the window fetch's current table, which copies the fetch buffer through an
# inverter at the first tap of each readout, took 116 of them so (run six-02), and the
# channel read port's output flops 44 in a trial, as they did in release 3.0 (run fast-02).
# Each gate named in CLOCK_LIFT_GATES has its clock pin moved up to the net above its
# buffer, one level at a time, while its registers come earlier, stay within the skew target
# of the latest register on the placement estimate, less what is kept back for routing
# (CLOCK_LIFT_SKEW_RESERVE, 5 ps unless set), and keep 20 ps of setup slack at SS.

set block [ord::get_db_block]
set skew_limit 40.0
set skew_reserve [expr {[info exists ::env(CLOCK_LIFT_SKEW_RESERVE)] ? $::env(CLOCK_LIFT_SKEW_RESERVE) : 5.0}]
set late_derate 1.05
set setup_floor 20.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

proc registers_timing {registers} {
  set earliest 1e9
  set latest 0.0
  set setup 1e9
  foreach inst $registers {
    set arrival [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    set slack [get_property [sta::db_to_sta_pin [$inst findITerm D]] slack_max]
    if {$slack ne "" && $slack < 1e9} {
      set setup [expr {min($setup, $slack)}]
    }
  }
  list $earliest $latest $setup
}

set latest_register 0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set latest_register [expr {max($latest_register, [get_property $pin arrival_max_rise])}]
  }
}
set earliest_allowed [expr {$latest_register - ($skew_limit - $skew_reserve) / $late_derate}]

foreach name $::env(CLOCK_LIFT_GATES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "gate lift: no clock gate $name"
  }
  set registers [gate_registers $gate]
  if {![llength $registers]} {
    error "gate lift: no registers behind $name"
  }
  set before [lindex [registers_timing $registers] 1]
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
    lassign [registers_timing $registers] now_earliest now_latest now_setup
    $clock disconnect
    $clock connect $upper
    estimate_parasitics -placement
    lassign [registers_timing $registers] earliest latest setup
    if {$earliest < $earliest_allowed || $latest > $now_latest - 1.0 || $setup < $setup_floor} {
      $clock disconnect
      $clock connect $lower
      estimate_parasitics -placement
      puts [format "Gate lift: %s stays at %.1f ps: a level up gives %.1f to %.1f ps (earliest allowed %.1f), setup %.1f ps" \
        $name $now_latest $earliest $latest $earliest_allowed $setup]
      break
    }
    incr steps
  }
  puts [format "Gate lift: %s %.1f -> %.1f ps at SS, %d levels up, %d registers, latest register %.1f ps" \
    $name $before [lindex [registers_timing $registers] 1] $steps [llength $registers] $latest_register]
}
