# Hold at every memory input of the routed layout, at one corner
# The session follows sign-off's: the corner's libraries, the extracted SPEF, the functional
# constraints with the scan enable held at 0, propagated clocks and on-chip variation.
package require json

# Hold cells
set hold_cells {}
set list [open $::env(HOLD_LIST)]
foreach line [split [read $list] \n] {
  set fields [split $line \t]
  if {[llength $fields] == 3} {
    dict set hold_cells [lindex $fields 2] [lindex $fields 0]
  }
}
close $list
if {![dict size $hold_cells]} {
  error "no hold cells in $::env(HOLD_LIST)"
}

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

# The port budgets are taken from the routed tree, so the SPEF comes before the constraints.
read_def $::env(LAYOUT_DEF)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
report_worst_slack -min -digits 3

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0
}

# Every hold cell in the buffer chain ahead of a pin, whatever path the timer takes through it
proc fanin_hold_cells {pin} {
  global hold_cells
  set found {}
  for {set step 0} {$step < 40} {incr step} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
      break
    }
    set name [get_full_name $cell]
    if {[dict exists $hold_cells $name]} {
      lappend found $name
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $found
}

proc pin_group {name} {
  switch -regexp -- $name {
    {^(r|w)?addr_in} { return address }
    {^(we|wen)_in} { return "write enable" }
    {^(wd|wdata|wmask)_in} { return data }
    {^(ce|ren)_in} { return "chip enable" }
  }
  return other
}

proc ps {value} {
  format %.2f $value
}

# Cell outputs of a clock path from the root down, as {cell output_pin}
proc clock_cells {points} {
  set cells {}
  foreach point [lrange $points 0 end-1] {
    if {[dict exists $point instance] && [dict get $point instance] ne ""
        && [regexp {/(Y|GCLK)$} [dict get $point pin]]} {
      lappend cells [list [dict get $point instance] [dict get $point pin]]
    }
  }
  return $cells
}

# The report rounds times to four digits, so arrivals are read from the pins themselves.
proc arrival {pin min_max} {
  get_property [get_pins $pin] arrival_${min_max}_rise
}

proc last_gate {cells} {
  set gate ""
  foreach entry $cells {
    set cell [get_cells [lindex $entry 0]]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate [lindex $entry 0]
    }
  }
  return $gate
}

set output [open $::env(MEMORY_CSV) w]
puts $output [join {macro master pin group clock_pin launch_flop launch_gate macro_gate branch_point branch_level
  launch_level macro_level launch_clock_ps macro_clock_ps launch_unshared_ps macro_unshared_ps crpr_ps
  hold_library_ps uncertainty_ps data_delay_ps hold_cells hold_cell_delay_ps slack_ps
  slack_without_hold_cells_ps distance_um launch_x_um launch_y_um fanin_hold_cells launch_tree macro_tree
  hold_cell_names fanin_hold_cell_names} ,]

set timed 0
set untimed {}
set mismatched {}
foreach macro [get_cells -filter "ref_name =~ fake*"] {
  set macro_name [get_full_name $macro]
  set master [get_property $macro ref_name]
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set pin_name [get_property $pin lib_pin_name]
    set full_name [get_full_name $pin]
    # The report's search frees earlier path ends, so it runs first.
    with_output_to_variable text [list report_checks -to $pin -path_delay min -format json]
    set start [string first "\{" $text]
    set checks [expr {$start < 0 ? {} : [dict get [json::json2dict [string range $text $start end]] checks]}]
    if {![llength $checks]} {
      dict incr untimed "$master [regsub {\[\d+\]$} $pin_name {}]"
      continue
    }
    set path [lindex $checks 0]
    set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
    set points [get_property $path_end points]
    set slack [get_property $path_end slack]
    set source_clock [dict get $path source_clock_path]
    set target_clock [dict get $path target_clock_path]
    set launch_ck [lindex $source_clock end]
    set macro_ck [lindex $target_clock end]
    set launch_arrival [arrival [dict get $launch_ck pin] min]
    set macro_arrival [arrival [dict get $macro_ck pin] max]
    foreach {point value} [list $launch_ck $launch_arrival $macro_ck $macro_arrival] {
      if {abs([dict get $point arrival] * 1e12 - $value) > 0.1} {
        dict incr mismatched [dict get $point pin]
      }
    }

    # Branch point: the last cell that both clock paths pass
    set launch_cells [clock_cells $source_clock]
    set macro_cells [clock_cells $target_clock]
    set branch_level 0
    foreach launch_entry $launch_cells macro_entry $macro_cells {
      if {$launch_entry eq "" || $macro_entry eq "" || [lindex $launch_entry 0] ne [lindex $macro_entry 0]} {
        break
      }
      incr branch_level
    }
    if {$branch_level == 0} {
      set branch root
      set branch_early 0.0
      set branch_late 0.0
    } else {
      set branch_entry [lindex $launch_cells [expr {$branch_level - 1}]]
      set branch [lindex $branch_entry 0]
      set branch_early [arrival [lindex $branch_entry 1] min]
      set branch_late [arrival [lindex $branch_entry 1] max]
    }

    # Hold cells on the timed path and their delay
    set hold_names {}
    set hold_delay 0.0
    set previous_arrival $launch_arrival
    set previous_cell ""
    foreach point $points {
      set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
      set point_arrival [get_property $point arrival]
      if {$cell eq $previous_cell && [dict exists $hold_cells $cell]} {
        lappend hold_names $cell
        set hold_delay [expr {$hold_delay + $point_arrival - $previous_arrival}]
      }
      set previous_arrival $point_arrival
      set previous_cell $cell
    }
    set pin_arrival $previous_arrival

    set margin [expr {[dict get $path margin] * 1e12}]
    set crpr [expr {-[dict get $path crpr] * 1e12}]
    set uncertainty [expr {$pin_arrival - $slack - $macro_arrival - $margin + $crpr}]
    set fanin [fanin_hold_cells $pin]
    set launch_x [expr {[dict get $launch_ck x] * 1e6}]
    set launch_y [expr {[dict get $launch_ck y] * 1e6}]
    set end [lindex [dict get $path source_path] end]
    set distance [expr {abs($launch_x - [dict get $end x] * 1e6) + abs($launch_y - [dict get $end y] * 1e6)}]

    puts $output [join [list $macro_name $master $pin_name [pin_group $pin_name] [dict get $macro_ck pin] \
      [dict get $launch_ck instance] [last_gate $launch_cells] [last_gate $macro_cells] $branch $branch_level \
      [llength $launch_cells] [llength $macro_cells] [ps $launch_arrival] [ps $macro_arrival] \
      [ps [expr {$launch_arrival - $branch_early}]] [ps [expr {$macro_arrival - $branch_late}]] [ps $crpr] \
      [ps $margin] [ps $uncertainty] [ps [expr {$pin_arrival - $launch_arrival}]] [llength $hold_names] \
      [ps $hold_delay] [ps $slack] [ps [expr {$slack - $hold_delay}]] \
      [format %.2f $distance] [format %.2f $launch_x] [format %.2f $launch_y] [llength $fanin] \
      [join [lmap entry $launch_cells { lindex $entry 0 }] " "] [join [lmap entry $macro_cells { lindex $entry 0 }] " "] \
      [join $hold_names " "] [join $fanin " "]] ,]
    incr timed
  }
}
close $output
if {$timed == 0} {
  error "no memory input timed"
}

puts "Memory inputs: $timed timed at $corner in $::env(MEMORY_CSV)"
dict for {pin count} $mismatched {
  puts "Clock arrival off the report's by over 0.1 ps: $pin ($count paths)"
}
dict for {group count} $untimed {
  puts "Memory inputs without a hold path (constant or unclocked), $group: $count"
}
