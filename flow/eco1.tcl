# ECO 1: reset values for registers that had none, on the routed 1.0 layout
# Each bit of a listed register gets a gate in front of its D pin that forces the reset value
# while its domain's synchronised reset is high (an AND2 with the active-low reset for 0, an
# OR2 with the active-high reset for 1), which is what the patched RTL's synchronous reset
# synthesises to. The scan pins stay as they are, so the chains are unchanged. New cells go
# into free sites beside their flops, every cell of the start stays where it is, and only the
# nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

set report_file $::env(REPORTS_DIR)/eco1_changes.txt
set report [open $report_file w]

# Register list
# Each line: register (RTL name with its instance path), reset synchroniser instance,
# reset value.
set registers {}
set list_file [open $::env(ECO_REGISTERS)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 2] ni {0 1}} {
    error "ECO: bad line in $::env(ECO_REGISTERS): $line"
  }
  lappend registers $line
}
close $list_file

proc starts_with {prefix name} {
  return [string equal -length [string length $prefix] $prefix $name]
}

proc is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {SDF*} $master] || [string match {DFF*} $master]}]
}

proc distance {x y inst} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Reset trees
# The synchroniser's last stage drives its reset through buffers and inverters. Each net of
# that tree is sorted by polarity: low while the domain is in reset (active low) or high.
proc reset_tree {block sync} {
  set stage ""
  foreach inst [$block getInsts] {
    if {[starts_with "${sync}.stage2" [$inst getName]] && [is_flop $inst]} {
      set stage $inst
    }
  }
  if {$stage eq ""} {
    error "ECO: no last stage of the reset synchroniser $sync"
  }

  # The flop stores the active-high reset and drives it inverted on QN.
  set tree {}
  set todo [list [list [[$stage findITerm QN] getNet] low]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item net polarity
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    dict set tree [$net getName] $polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master]} {
        set next $polarity
      } elseif {[string match {INV*} $master]} {
        set next [expr {$polarity eq "low" ? "high" : "low"}]
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [list [$out getNet] $next]
        }
      }
    }
  }
  return $tree
}

# The net of the wanted polarity with a sink nearest the flop
proc nearest_reset_net {block tree polarity flop} {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  dict for {name net_polarity} $tree {
    if {$net_polarity ne $polarity} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set d [distance $x $y [$iterm getInst]]
      if {$best eq "" || $d < $best_distance} {
        set best $name
        set best_distance $d
      }
    }
  }
  return $best
}

# Free sites beside a flop
# Fillers nearest the flop, in its row and the rows next to it, are taken out until their
# width is twice the new cell's.
set filler_patterns $::env(FILL_CELLS)
proc is_filler {inst patterns} {
  set master [[$inst getMaster] getName]
  foreach pattern $patterns {
    if {[string match "${pattern}*" $master]} {
      return 1
    }
  }
  return 0
}

proc free_sites {block flop width patterns} {
  lassign [$flop getLocation] x y
  set height [[$flop getMaster] getHeight]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![is_filler $inst $patterns]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    if {abs($fy - $y) > $height || abs($fx - $x) > 20 * $width} {
      continue
    }
    lappend candidates [list [distance $x $y $inst] $inst]
  }
  set removed {}
  set freed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    lappend removed [$inst getName]
    incr freed [[$inst getMaster] getWidth]
    odb::dbInst_destroy $inst
    if {$freed >= 2 * $width} {
      break
    }
  }
  if {$freed < 2 * $width} {
    error "ECO: too few free sites beside [$flop getName]"
  }
  return $removed
}

# Start state
set cells_before [llength [$block getInsts]]
set status_before {}
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Gates in front of the D pins
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set or_master [$db findMaster OR2x2_ASAP7_75t_R]
set trees {}
set touched_nets {}
set new_cells {}
set removed_fillers {}

foreach entry $registers {
  lassign $entry register sync value
  if {![dict exists $trees $sync]} {
    dict set trees $sync [reset_tree $block $sync]
  }

  # The database keeps a bus bit's brackets escaped (name\[3\]).
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([starts_with "${register}\\\[" $name] || [starts_with "${register}\$" $name]) && [is_flop $inst]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "ECO: no flop of $register in the layout"
  }

  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    if {$value == 0} {
      set master $and_master
      set polarity low
    } else {
      set master $or_master
      set polarity high
    }
    set reset_net [nearest_reset_net $block [dict get $trees $sync] $polarity $flop]

    set d_pin [$flop findITerm D]
    set d_net [$d_pin getNet]
    set base [regsub -all {[^A-Za-z0-9]+} [lindex [split [$flop getName] "\$"] 0] _]
    set base [string trimright $base _]
    set gate [odb::dbInst_create $block $master eco1_reset_$base]
    set gate_net [odb::dbNet_create $block eco1_reset_${base}_d]

    $d_pin disconnect
    [$gate findITerm A] connect $d_net
    [$gate findITerm B] connect [$block findNet $reset_net]
    [$gate findITerm Y] connect $gate_net
    $d_pin connect $gate_net

    set removed [free_sites $block $flop [$master getWidth] $filler_patterns]
    lassign [$flop getLocation] x y
    $gate setOrient [$flop getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    lappend new_cells [$gate getName]
    lappend removed_fillers {*}$removed
    dict set touched_nets [$d_net getName] 1
    dict set touched_nets $reset_net 1
    dict set touched_nets [$gate_net getName] 1
    puts $report "gate [$gate getName] [$master getName] D of [$flop getName]: [$d_net getName] and $reset_net ($polarity)"
  }
}
global_connect

# Legal places for the new gates only
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_cells && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement 10
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
}
check_placement -verbose
set_dont_touch [get_cells eco1_reset_*]

foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $report [format "placed %s at %.3f %.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $removed_fillers {
  puts $report "filler taken out: $name"
}

# Routing of the touched nets
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "net routed again: $name"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1

# Timing of the touched paths on extracted wires
proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco1_route.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
}
extracted_timing
set endpoints [get_pins -of_objects [get_nets eco1_reset_*_d] -filter "direction == input"]

set hold_worst {}
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts $report [format "worst slack at %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  foreach pin $endpoints {
    set path_hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
    set path_setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
    puts $report [format "  %s: setup %.1f ps, hold %.1f ps" [get_full_name $pin] $path_setup $path_hold]
    lappend hold_worst $path_hold
  }
}

# Hold repair on the touched paths
# The gates only lengthen the D paths, so hold is expected to improve; a miss there would be
# mended with delay cells in front of the gate and those nets routed again.
if {[tcl::mathfunc::min {*}$hold_worst] < 0} {
  puts $report "hold repair on the touched paths"
  global_route -start_incremental
  set_dont_use $::env(HOLD_DONT_USE_CELLS)
  unset_dont_use [get_lib_cells HB*]
  set cells_before_repair [llength [$block getInsts]]
  repair_timing -hold -hold_margin 1 -verbose
  foreach inst [$block getInsts] {
    if {[dict exists $status_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement 10
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} {
      $inst setPlacementStatus [dict get $status_before $name]
    }
  }
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      if {[string match {hold*} [[$iterm getInst] getName]] && ![dict exists $status_before [[$iterm getInst] getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        puts $report "net routed again after hold repair: [$net getName]"
        break
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
  puts $report "hold repair added [expr {[llength [$block getInsts]] - $cells_before_repair}] cells"
} else {
  puts $report "no hold repair needed"
}

# Fillers in the sites left free, and supply connections
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts $report "cells: $cells_before before, [llength [$block getInsts]] after"
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
