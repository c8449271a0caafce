# Scan chains stitched again by clock tree leaf
# The chains were stitched by location after global placement, before the tree had
# leaves, so a QN to SI hop often runs between flops on different leaves. Such a hop
# sees the 5% derate on both unshared clock paths at hold, which is most of the margin
# that a short hop has. Once the tree is built, each chain keeps its flops, its scan
# ports and its course along the column, but takes the flops leaf by leaf: the flops of
# one leaf follow each other, and the leaves come in the order in which the old chain
# first reached them. Hold repair then finds only the hops between leaves.

set block [ord::get_db_block]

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

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc crossing_ends {from to} {
  set ends {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [get_property $path_end endpoint]] 1
  }
  return $ends
}

# Shorter hops (SCAN_RESTITCH_NEAREST): each leaf's flops still follow each other, but from
# the chain's first flop on, the next leaf is the one whose nearest flop lies closest to the
# chain's last, and inside a leaf the next flop is the nearest one left. The column course
# crossed each leaf's cluster several times, and in 2.1 the hops added up to 34 mm
# (run compact-lp-14).
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Hops between leaves (SCAN_RESTITCH_TREE): the next leaf is first the one that meets the
# chain's last leaf fewest tree levels up, and only then the nearest. A hop between leaves
# whose branches part near the root sees the hold derate on both long unshared paths, and in
# 2.2 such hops (four to six levels up) took 283 hold cells on 366 hops, against 36 on 295
# hops that part one to three levels up (run six-03).
proc tree_path {name} {
  set path {}
  set inst [[ord::get_db_block] findInst $name]
  while {$inst ne "NULL" && [llength $path] < 64} {
    lappend path [$inst getName]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver "NULL"
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set inst $driver
  }
  return $path
}

proc tree_levels {path_a path_b} {
  set index_b 0
  foreach name $path_b {
    set index_a [lsearch -exact $path_a $name]
    if {$index_a >= 0} {
      return [expr {max($index_a, $index_b)}]
    }
    incr index_b
  }
  return 1000
}

proc nearest_order {leaves start} {
  set here [centre_of [$start getInst]]
  set left {}
  dict for {leaf insts} $leaves {
    dict set left $leaf [lmap inst $insts { list $inst {*}[centre_of $inst] }]
  }
  set by_tree [info exists ::env(SCAN_RESTITCH_TREE)]
  set paths {}
  if {$by_tree} {
    dict for {leaf insts} $leaves {
      dict set paths $leaf [tree_path $leaf]
    }
  }
  set order {}
  set here_leaf {}
  while {[dict size $left]} {
    set best_leaf {}
    set best 1e18
    set best_levels 0
    dict for {leaf points} $left {
      set levels 0
      if {$by_tree && $here_leaf ne ""} {
        set levels [tree_levels [dict get $paths $here_leaf] [dict get $paths $leaf]]
      }
      foreach point $points {
        set distance [expr {abs([lindex $point 1] - [lindex $here 0]) + abs([lindex $point 2] - [lindex $here 1])}]
        if {$levels < $best_levels || ($levels == $best_levels && $distance < $best) || $best_leaf eq ""} {
          set best $distance
          set best_levels $levels
          set best_leaf $leaf
        }
      }
    }
    set here_leaf $best_leaf
    set points [dict get $left $best_leaf]
    dict unset left $best_leaf
    while {[llength $points]} {
      set best_index 0
      set best 1e18
      set index 0
      foreach point $points {
        set distance [expr {abs([lindex $point 1] - [lindex $here 0]) + abs([lindex $point 2] - [lindex $here 1])}]
        if {$distance < $best} {
          set best $distance
          set best_index $index
        }
        incr index
      }
      set point [lindex $points $best_index]
      set points [lreplace $points $best_index $best_index]
      lappend order [lindex $point 0]
      set here [lrange $point 1 2]
    }
  }
  return $order
}

# Chains as stitched at placement
set chains {}
set file [open $::env(SCAN_CHAIN_REPORT)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^# chain ([0-9]+),} $line -> index]} {
    dict set chains $index {}
  } elseif {$line ne "" && [string index $line 0] ne "#" && ![string match "chain *" $line]} {
    dict lappend chains $index $line
  }
}
close $file
if {[dict size $chains] != 9} {
  utl::error FLW 955 "scan restitch: [dict size $chains] chains in $::env(SCAN_CHAIN_REPORT), not 9"
}

set ends [dict merge [crossing_ends clk_reg clk_core] [crossing_ends clk_core clk_reg]]
set runs_before 0
set runs_after 0
set report_chains {}
dict for {index names} $chains {
  set flops [lmap name $names { $block findInst $name }]
  if {"NULL" in $flops} {
    utl::error FLW 956 "scan restitch: chain $index names a flop that the layout lacks"
  }

  # The chain's ends: the net that feeds its first scan input, and the input of the
  # buffer chain from its last QN to the scan_out port, which is traced back from the port.
  # Repair may have put a buffer on the last QN that also drives functional loads (run
  # compact-lp-12: a load_slew buffer fed the scan-out buffer and a memory address gate).
  # The chain's new end is joined at the input of the highest buffer whose output serves
  # the scan-out path alone, so that a shared buffer keeps its other loads on the old flop.
  set first_net [[scan_input [lindex $flops 0]] getNet]
  set last_net [[[lindex $flops end] findITerm QN] getNet]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_input {}
  set reached 0
  set exclusive 1
  for {set step 0} {$step < 20 && !$reached} {incr step} {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      break
    }
    if {$exclusive && $loads + [llength [$net getBTerms]] == 1} {
      set out_input [$driver findITerm A]
    } else {
      set exclusive 0
    }
    if {[[$driver findITerm A] getNet] eq $last_net} {
      set reached 1
      set top_input [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {!$reached || $out_input eq ""} {
    utl::error FLW 957 "scan restitch: chain $index does not end in buffers to scan_out\[$index\]"
  }

  # Leaves in the order the old chain reached them
  set leaves {}
  set previous_leaf {}
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    dict lappend leaves $leaf $inst
    if {$leaf ne $previous_leaf} {
      incr runs_before
    }
    set previous_leaf $leaf
  }
  if {[info exists ::env(SCAN_RESTITCH_NEAREST)]} {
    set order [nearest_order $leaves [scan_input [lindex $flops 0]]]
  } else {
    set order [concat {*}[dict values $leaves]]
  }
  incr runs_after [dict size $leaves]

  # A chain never ends on a synchroniser's first stage or a reset synchroniser's flop.
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $order $position]
    if {![dict exists $ends "[$inst getName]/D"] && ![string match DFFASR* [[$inst getMaster] getName]]} {
      break
    }
  }
  if {$position < 0} {
    utl::error FLW 958 "scan restitch: chain $index has no flop that may end it"
  }
  if {$position != [llength $order] - 1} {
    set plain [lindex $order $position]
    set order [concat [lreplace $order $position $position] [list $plain]]
  }

  # Stitch
  set previous $first_net
  foreach inst $order {
    set scan_in [scan_input $inst]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }
  # A chain whose last flop stays is joined again where it was
  if {$previous eq $last_net} {
    set out_input $top_input
  }
  $out_input disconnect
  $out_input connect $previous

  dict set report_chains $index $order
}

# Chain report, in the form of the one written at placement
set report [open $::env(SCAN_RESTITCH_REPORT) w]
puts $report "# index, clock, length, first and last flop"
dict for {index order} $report_chains {
  set clock [expr {$index == 8 ? "clk_reg" : "clk_core"}]
  puts $report "chain $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
dict for {index order} $report_chains {
  puts $report ""
  puts $report "# chain $index, scan_in\[$index\] to scan_out\[$index\]"
  foreach inst $order {
    puts $report [$inst getName]
  }
}
close $report
puts "Scan restitch: runs of flops on one leaf along the chains, $runs_before before and $runs_after after"
