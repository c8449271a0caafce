# Placement regions by data flow
# Synthesis names every cell of the back end's units by its unit, so whole units can be
# steered. Global placement keeps a region's members inside it and every other cell
# outside, so each region is sized to its members at the placement density. The regions
# guide the first global placement only and are removed after it; a free incremental
# placement then relaxes the wire (flow/compact_lp_place_post.tcl), and repair buffers and
# the tree, which join no region, are placed freely.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc macro_box {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    utl::error FLW 940 "placement regions: no memory matches $pattern"
  }
  list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
}

proc members_of {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# Free area of a region: its boxes less the placement blockages (the memories' pin
# channels), which global placement keeps clear.
proc box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    foreach blockage [[ord::get_db_block] getBlockages] {
      set blocked [$blockage getBBox]
      set width [expr {min($x1, [$blocked xMax]) - max($x0, [$blocked xMin])}]
      set height [expr {min($y1, [$blocked yMax]) - max($y0, [$blocked yMin])}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area - double($width) * $height}]
      }
    }
  }
  return $area
}

lassign [macro_box u_ifft.u_reorder.*] reorder_x0 reorder_y0 reorder_x1 reorder_y1

# The pair's inner pin edges: the west memory's east edge and the east memory's west edge
set pair {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ifft.u_reorder.* [$inst getName]]} {
    lappend pair [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set pair [lsort -integer -index 0 $pair]
set bank0_x1 [lindex $pair 0 1]
set bank1_x0 [lindex $pair 1 0]
lassign [macro_box u_back.u_chan.*] store_x0 store_y0 store_x1 store_y1
set halo [expr {round(0.5 * $micron)}]

# The channel store's west pin channel opens south between its first two columns, where
# the read pipeline registers the words (edge 2).
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_back.u_chan.* [$inst getName]]} {
    lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set columns [lsort -integer -unique -index 0 $columns]
set mouth_x0 [lindex $columns 0 1]

# Taps: the reorder unit's output stage, the tap power and the engines, in the channel
# between the reorder pair, whose read pins face it, in the strip above the pair up to 8 um
# short of the store's west mouth, and up the west side of the store for 30 um
# (TAPS_STORE_RISE).
set taps_patterns {u_ifft.u_reorder.* u_back.u_power.* u_back.g_engine*}
set mouth_clear [expr {round(8 * $micron)}]
set store_rise [expr {[info exists ::env(TAPS_STORE_RISE)] ? $::env(TAPS_STORE_RISE) : 30}]
set taps_top [expr {$store_y0 + round($store_rise * $micron)}]
set taps_boxes [list \
  [list [expr {$bank0_x1 + $halo}] $reorder_y0 [expr {$bank1_x0 - $halo}] $reorder_y1] \
  [list $reorder_x0 [expr {$reorder_y1 + $halo}] [expr {$mouth_x0 - $mouth_clear}] [expr {$store_y0 - $halo}]] \
  [list $reorder_x0 [expr {$store_y0 - $halo}] [expr {$store_x0 - $halo}] $taps_top]]

# Channel read port: the east output flops in the strip between the east reorder memory and
# the east edge, beside the chan_* pins. Left free, they spread along the store's south
# edge up to 55 um from their pins, since the east reorder memory stands between
# (run compact-lp-14).
set core [$block getCoreArea]
set pins_top 0
foreach bterm [$block getBTerms] {
  if {[string match chan_* [$bterm getName]]} {
    set pins_top [expr {max($pins_top, [[$bterm getBBox] yMax])}]
  }
}
set chan_patterns {u_back.u_chan.chan_rsp_data* u_back.u_chan.chan_rsp_valid*}
set chan_boxes [list [list [expr {[lindex $pair 1 1] + $halo}] [$core yMin] [$core xMax] \
  [expr {$pins_top + round(2 * $micron)}]]]

# Resized taps (TAPS_REGION_FILL, release 2.2): when the members would fill the region past
# that share, its box on the store's west side grows north, up to 5 um short of the results
# memory, and then west, until the members fill it to that share at most. The engines that
# do not fit between the pair's read pins then stand north of it, along the store.
if {[info exists ::env(TAPS_REGION_FILL)]} {
  set taps_area [cell_area [members_of $taps_patterns]]
  lassign [macro_box u_back.u_writer.u_results.*] results_x0 results_y0 results_x1 results_y1
  set north_top [expr {$results_y0 - round(5 * $micron)}]
  set step [expr {round(0.5 * $micron)}]
  lassign [lindex $taps_boxes 2] west_x0 west_y0 west_x1 west_y1
  while {$taps_area / [box_area [lreplace $taps_boxes 2 2 [list $west_x0 $west_y0 $west_x1 $west_y1]]] > $::env(TAPS_REGION_FILL)} {
    if {$west_y1 + $step <= $north_top} {
      incr west_y1 $step
    } elseif {$west_x0 - $step >= $results_x0} {
      incr west_x0 -$step
    } else {
      utl::error FLW 943 "placement regions: the taps region cannot grow to a fill of $::env(TAPS_REGION_FILL)"
    }
  }
  set taps_boxes [lreplace $taps_boxes 2 2 [list $west_x0 $west_y0 $west_x1 $west_y1]]
}
set regions [list taps $taps_patterns $taps_boxes chan_out $chan_patterns $chan_boxes]

# The writer, scheduler, window fetch and result sender have no region: a region for them
# west of the channel store (runs compact-lp-01 to -11) drew them away from the engines and
# the results memory, and cost 44,000 um of placed wire (run compact-lp-12).
# A baseline may set REGION_FILL_MAX over the cap to see how a full region places.
set fill_max [expr {[info exists ::env(REGION_FILL_MAX)] ? $::env(REGION_FILL_MAX) : 0.72}]
foreach {name patterns boxes} $regions {
  set members [members_of $patterns]
  if {[llength $members] == 0} {
    utl::error FLW 941 "placement regions: region $name has no members"
  }
  set fill [expr {[cell_area $members] / [box_area $boxes]}]
  if {$fill > $fill_max} {
    utl::error FLW 942 [format "placement regions: region %s would be %.0f%% full" $name [expr {100 * $fill}]]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    puts [format "Placement regions: %-8s box %.1f %.1f %.1f %.1f um" $name \
      {*}[lmap value $box { expr {$value / double($micron)} }]]
  }
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "Placement regions: %-8s %5d cells, %.0f%% of its area" $name [llength $members] [expr {100 * $fill}]]
}
