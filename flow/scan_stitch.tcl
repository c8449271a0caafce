# Scan stitch
# After global placement the scan flops are chained by location: eight chains in clk_core
# and one in clk_reg, so no chain crosses a clock. The core's flops are cut into eight
# columns of equal count, and each chain climbs the west half of its column and comes back
# down the east half, so both ends lie near the scan pins on the south edge. QN feeds the
# next SI, so the data inverts from flop to flop. A chain never ends on a synchroniser's
# first stage: such a flop is moved ahead of the last plain flop.

set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The scan input of a flop: SI of a scan flop, or A2 of the scan multiplexer that the swap
# put in front of a flop with an asynchronous set or reset.
proc scan_input {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  set mux [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
  if {$mux ne "NULL"} {
    return [$mux findITerm A2]
  }
  return {}
}

proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[scan_input $inst] ne ""} {
      lappend found $inst
    }
  }
  return $found
}

# Flops that capture data launched by the other clock, or by an input port on no clock:
# a synchroniser's first stage is among them.
proc crossing_ends {from to} {
  set ends {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [get_property $path_end endpoint]] 1
  }
  return $ends
}

# Port buffers: the outputs got theirs before global placement, and the scan inputs, which
# drove nothing then, get one here beside their pin.
proc port_buffer {name input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc scan_input_net {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $port connect $net
  }
  if {[llength [$net getITerms]] == 0} {
    set buffered [odb::dbNet_create $block "scan_in_${index}_buffered"]
    set buffer [port_buffer "scan_in_$index" $net $buffered]
    set box [lindex [$port getBPins] 0]
    set box [$box getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $buffered
  }
  return $net
}

# The RTL ties each scan output low. The tie cell goes, and the chain's last QN drives the
# port's buffer in its place.
proc scan_output_connect {index net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 952 "scan stitch: nothing drives scan_out\[$index\]"
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $driver disconnect
    odb::dbInst_destroy $inst
    set buffer [port_buffer "scan_out_$index" $net $port_net]
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return
  }
  set input [$inst findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
}

# Serpentine order within a column: up the west half, down the east half.
proc serpentine {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $up $down] { lindex $entry 0 }
}

proc stitch {index chain ends} {
  set block [ord::get_db_block]

  # Keep a synchroniser's first stage off the end of the chain, and the reset
  # synchronisers' flops too.
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    set inst [lindex $chain $position]
    if {![dict exists $ends "[$inst getName]/D"] && ![string match DFFASR* [[$inst getMaster] getName]]} {
      break
    }
  }
  if {$position < 0} {
    utl::error FLW 950 "scan chain $index: every flop is a crossing endpoint"
  }
  if {$position != $last} {
    set plain [lindex $chain $position]
    set chain [concat [lreplace $chain $position $position] [list $plain]]
  }

  set previous [scan_input_net $index]
  foreach inst $chain {
    set scan_in [scan_input $inst]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }
  scan_output_connect $index $previous
  return $chain
}

set core_flops [scan_flops clk_core]
set register_flops [scan_flops clk_reg]
foreach inst $core_flops {
  if {$inst in $register_flops} {
    utl::error FLW 951 "scan stitch: [$inst getName] is clocked by both clocks"
  }
}
set ends [dict merge [crossing_ends clk_reg clk_core] [crossing_ends clk_core clk_reg]]

# Eight columns of the core's flops, west to east
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[location $inst] }]] { lindex $entry 0 }]
set count [llength $by_x]
set chains {}
for {set index 0} {$index < 8} {incr index} {
  set first [expr {$index * $count / 8}]
  set last [expr {($index + 1) * $count / 8 - 1}]
  lappend chains [stitch $index [serpentine [lrange $by_x $first $last]] $ends]
}
lappend chains [stitch 8 [serpentine $register_flops] $ends]
global_connect

# Chain report
set report [open $::env(SCAN_CHAIN_REPORT) w]
puts $report "# index, clock, length, first and last flop"
foreach chain $chains index {0 1 2 3 4 5 6 7 8} {
  set clock [expr {$index == 8 ? "clk_reg" : "clk_core"}]
  puts $report "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
foreach chain $chains index {0 1 2 3 4 5 6 7 8} {
  puts $report ""
  puts $report "# chain $index, scan_in\[$index\] to scan_out\[$index\]"
  foreach inst $chain {
    puts $report [$inst getName]
  }
}
close $report
puts "Scan stitch: [llength $core_flops] flops in chains 0 to 7, [llength $register_flops] in chain 8; chains in $::env(SCAN_CHAIN_REPORT)"
