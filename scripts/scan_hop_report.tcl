# Hold at every scan hop of the routed layout, at one corner
# A hop is the SI of a scan flop whose source, through buffers, inverters and delay cells, is
# the QN of another flop. The derates stay on, as they were for the layout flow's hold repair.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
# The layout flow leaves scan_en free, so the shift paths are timed as it timed them.
set ::env(SDC_SCAN_FREE) 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)
report_worst_slack -min

# Hold cells
set hold_cells {}
set list [open $::env(HOLD_LIST)]
foreach line [split [read $list] \n] {
  set fields [split $line \t]
  if {[llength $fields] == 3} {
    dict set hold_cells [lindex $fields 2] 1
  }
}
close $list
if {![dict size $hold_cells]} {
  error "no hold cells in $::env(HOLD_LIST)"
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0
}

# The scan source of an SI: the first driver that is no buffer, inverter or delay cell, with
# the cells passed. Inverters are passed too, since repair buffered some QN nets with
# inverter pairs and moved the SI behind them.
proc scan_source {pin} {
  set passed {}
  while 1 {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      return [list "" $passed]
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
      return [list $driver $passed]
    }
    lappend passed [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Clock tree above a driver: {cell output_pin inverting} from the driver to the root, cached per cell
set tree_cache {}
proc tree_above {driver} {
  global tree_cache
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {[dict exists $tree_cache $name]} {
    return [dict get $tree_cache $name]
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] > 1} {
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  }
  set above {}
  if {[llength $inputs] == 1} {
    set upper [driver_of [lindex $inputs 0]]
    if {$upper ne ""} {
      set above [tree_above $upper]
    }
  }
  set path [linsert $above 0 [list $name $driver [string match *INV* [get_property $cell ref_name]]]]
  dict set tree_cache $name $path
  return $path
}

proc clock_pin {cell} {
  get_pins -of_objects $cell -filter "lib_pin_name == CLK"
}

proc center {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Arrival at a branch output for a rising edge at the flop, given the tree below it
proc branch_arrival {tree index min_max} {
  set inverted 0
  foreach level [lrange $tree 0 [expr {$index - 1}]] {
    set inverted [expr {$inverted ^ [lindex $level 2]}]
  }
  set edge [expr {$inverted ? "fall" : "rise"}]
  get_property [lindex $tree $index 1] arrival_${min_max}_$edge
}

set micron [[ord::get_db_block] getDbUnitsPerMicron]
set output [open $::env(HOP_CSV) w]
puts $output "capture_flop,launch_flop,clock,launch_leaf,capture_leaf,branch_point,launch_unshared_ps,capture_unshared_ps,hop_um,hold_cells,hold_cell_delay_ps,hold_slack_ps,slack_without_hold_cells_ps,crpr_ps,launch_ck_to_si_ps,other_cells,hold_cell_names"

set hops 0
set skipped {}
foreach capture [get_cells -filter "ref_name =~ SDFH*"] {
  set capture_name [get_full_name $capture]
  set si [get_pins -of_objects $capture -filter "lib_pin_name == SI"]
  lassign [scan_source $si] source passed
  if {$source eq ""} {
    dict incr skipped "no flop drives it (port or undriven)"
    continue
  }
  set launch [get_cells -of_objects $source]
  set launch_name [get_full_name $launch]
  if {[get_property $source lib_pin_name] ne "QN" || ![dict exists $registers $launch_name]} {
    dict incr skipped "driven by [get_property $launch ref_name]/[get_property $source lib_pin_name]"
    continue
  }

  # Worst hold path to the SI, with the delay of the hold cells on it
  set path_end [lindex [find_timing_paths -to $si -path_delay min] 0]
  if {$path_end eq ""} {
    dict incr skipped "no hold path"
    continue
  }
  set slack [get_property $path_end slack]
  set clock [get_full_name [get_property $path_end endpoint_clock]]
  set hold_names {}
  set hold_delay 0.0
  set previous_arrival 0.0
  set previous_cell ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell eq $previous_cell && [dict exists $hold_cells $cell]} {
      lappend hold_names $cell
      set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
    }
    set previous_arrival $arrival
    set previous_cell $cell
  }
  set si_arrival $previous_arrival
  set hold_count [llength $hold_names]
  set other_cells [expr {[llength $passed] - $hold_count}]

  # Reconvergence credit, from the timer's own report of the same path
  with_output_to_variable text [list report_checks -to $si -path_delay min -format json]
  set crpr ""
  if {[regexp {"crpr": ([-+0-9.eE]+)} $text -> seconds]} {
    set crpr [format %.2f [expr {-$seconds * 1e12}]]
  }

  # Leaves and branch point
  set launch_ck [clock_pin $launch]
  set capture_ck [clock_pin $capture]
  set launch_tree [tree_above [driver_of $launch_ck]]
  set capture_tree [tree_above [driver_of $capture_ck]]
  set launch_leaf [lindex $launch_tree 0 0]
  set capture_leaf [lindex $capture_tree 0 0]
  set capture_cells [lmap level $capture_tree { lindex $level 0 }]
  set launch_index -1
  set capture_index -1
  foreach level $launch_tree {
    incr launch_index
    set capture_index [lsearch -exact $capture_cells [lindex $level 0]]
    if {$capture_index >= 0} {
      break
    }
  }
  set launch_arrival [get_property $launch_ck arrival_min_rise]
  set capture_arrival [get_property $capture_ck arrival_max_rise]
  if {$capture_index < 0} {
    set branch "none"
    set launch_unshared ""
    set capture_unshared ""
  } else {
    set branch [expr {$launch_leaf eq $capture_leaf ? "same leaf" : [lindex $launch_tree $launch_index 0]}]
    set launch_unshared [format %.2f [expr {$launch_arrival - [branch_arrival $launch_tree $launch_index min]}]]
    set capture_unshared [format %.2f [expr {$capture_arrival - [branch_arrival $capture_tree $capture_index max]}]]
  }

  # Placement distance
  lassign [center $launch] launch_x launch_y
  lassign [center $capture] capture_x capture_y
  set distance [expr {(abs($launch_x - $capture_x) + abs($launch_y - $capture_y)) / $micron}]

  puts $output [join [list $capture_name $launch_name $clock $launch_leaf $capture_leaf $branch \
    $launch_unshared $capture_unshared [format %.3f $distance] $hold_count [format %.2f $hold_delay] \
    [format %.2f $slack] [format %.2f [expr {$slack - $hold_delay}]] $crpr \
    [format %.2f [expr {$si_arrival - $launch_arrival}]] $other_cells [join $hold_names " "]] ,]
  incr hops
}
close $output
if {$hops == 0} {
  error "no scan hop found"
}

puts "Scan hops: $hops at $corner in $::env(HOP_CSV)"
dict for {reason count} $skipped {
  puts "Scan inputs left out, $reason: $count"
}
