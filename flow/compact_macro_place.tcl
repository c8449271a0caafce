# Macro placement of the compact derivative
# The data flows from the west edge along the south half through the IFFT into the reorder
# pair, then north through the engines to the writer, the results memory and the channel
# store. Every memory is flush with a core edge, so no short rows form beside it, and its
# pin edge (west in R0, east in MY) faces the logic across a channel of about 5 um.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set channel 5.0
set gap 1.0

proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# place_macro puts the pins on tracks, which can push a macro past the core edge by part of
# a track: it is then moved back inside by the overshoot.
proc place {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inst [$block findInst $name]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set dx [expr {min(0, [$core xMax] - [$box xMax]) + max(0, [$core xMin] - [$box xMin])}]
    set dy [expr {min(0, [$core yMax] - [$box yMax]) + max(0, [$core yMin] - [$box yMin])}]
    if {$dx == 0 && $dy == 0} {
      break
    }
    # Step past the overshoot by one more track, or the snap takes the macro back.
    set x [expr {$x + double($dx) / $dbu + ($dx > 0 ? 0.05 : ($dx < 0 ? -0.05 : 0))}]
    set y [expr {$y + double($dy) / $dbu + ($dy > 0 ? 0.05 : ($dy < 0 ? -0.05 : 0))}]
  }
  # The memories' pins are 24 nm M4 squares on the pin edge, some of them in line with a
  # supply stripe of the memory that starts 24 nm further in. The router drops a V4 via on
  # an M5 track, and where that track crosses the pin or lies inside the memory the via's
  # M4 enclosure reaches the stripe (M4 spacing, end-of-line and short faults). The pin
  # edge is therefore put on an M5 track, which keeps every via outside the stripe.
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set track_x [$grid getGridX]
  set origin [lindex $track_x 0]
  set step [expr {[lindex $track_x 1] - $origin}]
  set box [$inst getBBox]
  set pin_x [expr {$orientation eq "MY" ? [$box xMax] : [$box xMin]}]
  set offset [expr {($pin_x - $origin) % $step}]
  set shift [expr {$offset == 0 ? 0 : ([$box xMin] - $offset < [$core xMin] ? $step - $offset : -$offset)}]
  if {[$box xMax] + $shift > [$core xMax]} {
    set shift [expr {$shift - $step}]
  }
  lassign [$inst getLocation] x_location y_location
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x_location + $shift}] $y_location
  $inst setPlacementStatus $status
  puts [format "Macro %-40s %-18s %8.3f %8.3f %s" $name [[$inst getMaster] getName] \
    [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}] $orientation]
}

# The memories by use, found by master and by the unit that holds them: the reorder pair
# in the IFFT (u_ifft), the configuration memory in the register block (u_regs)
set reorder [macros_of fakeram_256x64 u_ifft.*]
set channel_store {}
foreach name [macros_of fakeram_256x64] {
  if {$name ni $reorder} {
    lappend channel_store $name
  }
}
set config [macros_of fakeram7_128x64 u_regs.*]
set results {}
foreach name [macros_of fakeram7_128x64] {
  if {$name ni $config} {
    lappend results $name
  }
}
set sine [macros_of fakeram7_256x32]
set feedback [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64] [macros_of fakeregfile_32x46]]

foreach {group count} [list reorder 2 channel_store 8 config 1 results 1 sine 1 feedback 3] {
  if {[llength [set $group]] != $count} {
    utl::error FLW 910 "macro placement: $group has [llength [set $group]] memories, not $count: [set $group]"
  }
}

# Channel store, north-east
# Four columns of two, mirrored in pairs (MY R0 MY R0) so that two channels carry all
# pins, flush with the north and east edges. The channels open to the south, where the
# writer and the read pipeline reach them, and the east edge below the stack is left to
# the chan_* pins and the read pipeline's last flops.
lassign [macro_size [lindex $channel_store 0]] ram_width ram_height
set column_x3 [expr {$core_x1 - $ram_width}]
set column_x2 [expr {$column_x3 - $channel - $ram_width}]
set column_x1 [expr {$column_x2 - $gap - $ram_width}]
set column_x0 [expr {$column_x1 - $channel - $ram_width}]
set column 0
foreach x [list $column_x0 $column_x1 $column_x2 $column_x3] orientation {MY R0 MY R0} {
  set y [expr {$core_y1 - $ram_height}]
  foreach bank {0 1} {
    set name [lindex $channel_store [expr {4 * $bank + $column}]]
    place $name $x $y $orientation
    set y [expr {double([[[$block findInst $name] getBBox] yMin]) / $dbu - 0.1 - $ram_height}]
  }
  incr column
}

# Results, north, west of the channel store with two channels between them, under the
# res_* pins. The writer fills the corner between the two.
lassign [macro_size [lindex $results 0]] width height
set results_x [expr {$column_x0 - 2 * $channel - $width}]
place [lindex $results 0] $results_x [expr {$core_y1 - $height}] R0

# Reorder pair, south edge, mirrored round one shared pin channel that opens north to the
# tap power and the engines. Its west side ends the IFFT. It starts 8 um east of the core's
# middle, so that rows stand behind the clk_core, reset and scan pins at mid-south, and the
# read pipeline keeps the south-east corner.
# A derivative may widen the channel between the pair (REORDER_CHANNEL, um) to hold the
# logic that reads it.
set reorder_x0 [expr {0.5 * ($core_x0 + $core_x1) + 8.0}]
set reorder_channel [expr {[info exists ::env(REORDER_CHANNEL)] ? $::env(REORDER_CHANNEL) : $channel}]
place [lindex $reorder 0] $reorder_x0 $core_y0 MY
place [lindex $reorder 1] [expr {$reorder_x0 + $ram_width + $reorder_channel}] $core_y0 R0

# Sine table, north-west corner, pins east towards the sequence generator
lassign [macro_size [lindex $sine 0]] width height
place [lindex $sine 0] $core_x0 [expr {$core_y1 - $height}] MY

# Configuration, south-west corner near the reg_* pins, pins east
lassign [macro_size [lindex $config 0]] config_width height
place [lindex $config 0] $core_x0 $core_y0 MY

# IFFT feedback lines, south edge in stage order between the configuration memory and
# the reorder pair, pins west towards their butterflies. Each butterfly and the stage's
# flops take the stretch west of its memory, so the stretches are equal.
set feedback_width 0.0
foreach name $feedback {
  lassign [macro_size $name] width height
  set feedback_width [expr {$feedback_width + $width}]
}
set start [expr {$core_x0 + $config_width + 2 * $channel}]
set stretch [expr {($reorder_x0 - $start - $feedback_width) / 4.0}]
set feedback_x [expr {$start + $stretch}]
foreach name $feedback {
  lassign [macro_size $name] width height
  place $name $feedback_x $core_y0 R0
  set feedback_x [expr {$feedback_x + $width + $stretch}]
}

# Pin channels
# The channel in front of each memory's pins is a soft placement blockage: global
# placement keeps logic out of it, and the hold buffers on the memory inputs, which
# repair adds later, find room there.
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {min([$box xMax] + round($channel * $dbu), [$core xMax])}]
  } else {
    set x0 [expr {max([$box xMin] - round($channel * $dbu), [$core xMin])}]
    set x1 [$box xMin]
  }
  set key [list $x0 [$box yMin] $x1 [$box yMax]]
  if {$x1 <= $x0 || $key in $blocked} {
    continue
  }
  lappend blocked $key
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}
puts "Macro placement: [llength $blocked] pin channels kept free"
