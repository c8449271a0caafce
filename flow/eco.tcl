# Timing ECO on the routed layout
# The routed layout is extracted and timed at each corner, as sign-off times it. Ends that
# still miss setup or hold get repaired there, and only the cells and nets that change are
# placed and routed again.

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# The constraints are read again on the extracted wires, so that each port budget counts
# from the registers' mean clock arrival as the routed tree gives it, which is how sign-off
# reads them; the reference taken at the clock tree had drifted 11 ps at the fast corner.
proc extracted_timing {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $slacks
}

proc connections {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}

proc locations {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
lassign [extracted_timing $spef] setup_slow hold_slow setup_fast hold_fast
puts [format "ECO: extracted worst slack, setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" \
  $setup_slow $setup_fast $hold_slow $hold_fast]
set setup [expr {min($setup_slow, $setup_fast)}]
set hold [expr {min($hold_slow, $hold_fast)}]

if {$setup >= 0 && $hold >= 0} {
  puts "ECO: nothing to repair"
} else {
  set pins_before [connections $block]
  set places_before [locations $block]
  set cells_before [llength [$block getInsts]]

  global_route -start_incremental
  set_dont_use $::env(HOLD_DONT_USE_CELLS)
  unset_dont_use [get_lib_cells HB*]
  # A hold margin of 1 ps mends the ends that miss without padding every narrow one, which
  # would change far more of the routed layout.
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -verbose
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin 1 -verbose
  }
  detailed_placement
  check_placement -verbose

  # Nets whose pins changed, or whose cells moved, lose their wires and are routed again.
  set pins_after [connections $block]
  set places_after [locations $block]
  set rerouted {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set rerouted $name 1
    }
  }
  dict for {name place} $places_after {
    if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set rerouted [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] new cells, [dict size $rerouted] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

  lassign [extracted_timing $spef] setup_slow hold_slow setup_fast hold_fast
  puts [format "ECO: after repair, setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" \
    $setup_slow $setup_fast $hold_slow $hold_fast]
}
