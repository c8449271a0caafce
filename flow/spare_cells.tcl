# Spare cells for metal-only ECOs, in clusters on a grid, after the scan stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_prefix spare_

foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]]} {
    utl::error FLW 980 "spare cells: [$inst getName] already exists"
  }
}

# Free standard-cell area
# The rows stop at the memories' halos. Placement blockages (the pin channels) and any
# instance halo are kept out as well.
set row_height 0
set site_width 0
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
if {$row_height == 0} {
  utl::error FLW 981 "spare cells: the block has no rows"
}

set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}

# Cluster mix
# One of each kind that a small ECO reaches for, and two each of NAND2, NOR2, INV and BUF,
# which most fixes use. ASAP7 has no two-input multiplexer: AO22 with the cluster's
# inverter on the select serves as one, as in the scan swap. The flop is a plain DFFHQN,
# which stays plain because the scan swap ran at the floorplan. The x1 drives keep clear
# of the flow's dont-use list. Each kind's inputs go to the tie level given, which splits
# the loads between the cluster's two tie cells and leaves both constants at hand.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R  2 high
  nor2  NOR2x1_ASAP7_75t_R   2 low
  inv   INVx1_ASAP7_75t_R    2 low
  buf   BUFx2_ASAP7_75t_R    2 high
  aoi21 AOI21x1_ASAP7_75t_R  1 high
  oai21 OAI21x1_ASAP7_75t_R  1 low
  mux2  AO22x1_ASAP7_75t_R   1 high
  xor2  XOR2x1_ASAP7_75t_R   1 low
  flop  DFFHQNx1_ASAP7_75t_R 1 low
}
set tie_masters {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R}

set cluster_cells {}
foreach level {high low} kind {tiehi tielo} {
  lappend cluster_cells [list $kind [dict get $tie_masters $level] $level]
}
foreach {kind name count level} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list ${kind}_$index $name $level]
  }
}

# Cluster footprint: the cells side by side in two rows
set cluster_rows 2
set total_width 0
foreach cell $cluster_cells {
  set master [$db findMaster [lindex $cell 1]]
  if {$master eq "NULL"} {
    utl::error FLW 982 "spare cells: no master [lindex $cell 1]"
  }
  incr total_width [$master getWidth]
}
set cluster_width [expr {int(ceil(double($total_width) / $cluster_rows / $site_width) + 2) * $site_width}]
set cluster_height [expr {$cluster_rows * $row_height}]

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}
}

# Hooks are sourced inside a procedure, so the area goes to this one as arguments.
proc cluster_fits {x y width height rows_at row_height keep_outs} {
  for {set row_y $y} {$row_y < $y + $height} {incr row_y $row_height} {
    if {![dict exists $rows_at $row_y]} {
      return 0
    }
    set covered 0
    foreach segment [dict get $rows_at $row_y] {
      if {[lindex $segment 0] <= $x && $x + $width <= [lindex $segment 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  foreach box $keep_outs {
    if {[overlaps $box $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
      return 0
    }
  }
  return 1
}

# Cluster grid
# A pitch of about 21 um leaves no point of an open core more than 15 um from a cluster,
# which keeps within 20 um beside the memories, where clusters have moved or gone.
set pitch 21.0
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / ($pitch * $dbu)))}]
set grid_rows [expr {max(1, round($core_height / ($pitch * $dbu)))}]
set step_x [expr {double($core_width) / $columns}]
set step_y [expr {double($core_height) / $grid_rows}]

# Search for a free place, nearest first
# A cluster with no free place within two pitches stands deep inside a memory, and one
# that moves to within half a pitch of another adds nothing to the reach: both are dropped.
set search_radius [expr {2 * $pitch * $dbu}]
set merge_distance [expr {0.5 * $pitch}]
set search_step [expr {$cluster_rows * $row_height}]
set search_offsets {}
set reach [expr {int($search_radius / $search_step)}]
for {set i -$reach} {$i <= $reach} {incr i} {
  for {set j -$reach} {$j <= $reach} {incr j} {
    set dx [expr {$i * $search_step}]
    set dy [expr {$j * $search_step}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance <= $search_radius} {
      lappend search_offsets [list $distance $dx $dy]
    }
  }
}
set search_offsets [lsort -real -index 0 $search_offsets]

set row_origin [$core yMin]
set candidates {}
set dropped {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set centre_y [expr {[$core yMin] + ($grid_row + 0.5) * $step_y}]
    set x [expr {[$core xMin] + round(($centre_x - $cluster_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {$row_origin + round(($centre_y - $cluster_height / 2.0 - $row_origin) / $row_height) * $row_height}]
    set found 0
    foreach offset $search_offsets {
      lassign $offset distance dx dy
      if {[cluster_fits [expr {$x + $dx}] [expr {$y + $dy}] $cluster_width $cluster_height $rows_at $row_height $keep_outs]} {
        set found 1
        break
      }
    }
    if {$found} {
      lappend candidates [list $column $grid_row [expr {$x + $dx}] [expr {$y + $dy}] [expr {$distance / $dbu}]]
    } else {
      lappend dropped [list $column $grid_row "no free place within [expr {2 * $pitch}] um"]
    }
  }
}

# Clusters in place first, then the moved ones by the length of their move
set clusters {}
set moved 0
foreach candidate [lsort -real -index 4 $candidates] {
  lassign $candidate column grid_row x y distance
  set neighbour {}
  if {$distance > 0} {
    foreach cluster $clusters {
      if {hypot([lindex $cluster 2] - $x, [lindex $cluster 3] - $y) / $dbu < $merge_distance} {
        set neighbour "[lindex $cluster 0],[lindex $cluster 1]"
        break
      }
    }
  }
  if {$neighbour ne ""} {
    lappend dropped [list $column $grid_row [format "moved %.2f um to within %.1f um of cluster %s" $distance $merge_distance $neighbour]]
    continue
  }
  if {$distance > 0} {
    incr moved
  }
  lappend clusters $candidate
}

# Cells, ties and the clock
# The cells are placed, not fixed, so detailed placement legalizes them. Inputs go to the
# cluster's tie cells and outputs stay open. The flop's clock pin joins clk_core's net, on
# which the tree builder will give it a leaf.
set clock_port clk_core
set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  utl::error FLW 984 "spare cells: no net on $clock_port"
}
set clock_net [$clock_bterm getNet]

set clusters [lsort -integer -index 1 [lsort -integer -index 0 $clusters]]
set logic_count 0
set flop_count 0
set tie_count 0
set touched_insts {}
set touched_nets {}
foreach cluster $clusters {
  lassign $cluster column grid_row x y distance
  set cluster_name "${spare_prefix}${column}_${grid_row}"
  set tie_nets {}
  foreach level {high low} {
    dict set tie_nets $level [odb::dbNet_create $block "${cluster_name}_$level"]
    lappend touched_nets [dict get $tie_nets $level]
  }

  set place_x $x
  set place_row 0
  foreach cell $cluster_cells {
    lassign $cell kind master_name level
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${cluster_name}_$kind"]
    if {$place_x + [$master getWidth] > $x + $cluster_width} {
      set place_x $x
      incr place_row
      if {$place_row >= $cluster_rows} {
        utl::error FLW 985 "spare cells: the cluster mix is wider than its footprint"
      }
    }
    set place_y [expr {$y + $place_row * $row_height}]
    $inst setOrient [lindex [lindex [dict get $rows_at $place_y] 0] 2]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    incr place_x [$master getWidth]

    if {[string match tie* $kind]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect [dict get $tie_nets $level]
        }
      }
      lappend touched_insts $inst
      incr tie_count
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
        set clocked 1
      } else {
        $iterm connect [dict get $tie_nets $level]
      }
    }
    if {$clocked} {
      incr flop_count
    } else {
      lappend touched_insts $inst
      incr logic_count
    }
  }
}

# Repair and resizing keep off the spare logic, the tie cells and the tie nets. The flops
# stay free until flow/spare_dont_touch.tcl, since OpenROAD's tree builder stops at a
# dont_touch flop whose clock pin it has to move (ODB-0370).
foreach inst $touched_insts {
  $inst setDoNotTouch 1
}
foreach net $touched_nets {
  $net setDoNotTouch 1
}
global_connect

puts "Spare cells: [llength $clusters] clusters on a $columns x $grid_rows grid, pitch [format %.2f [expr {$step_x / $dbu}]] x [format %.2f [expr {$step_y / $dbu}]] um, $moved moved off memories and keep-outs, [llength $dropped] dropped"
puts "Spare cells: $logic_count logic cells and $flop_count flops on $clock_port, $tie_count tie cells"
foreach cluster $clusters {
  lassign $cluster column grid_row x y distance
  if {$distance > 0} {
    puts [format "Spare cells: cluster %d,%d moved %.2f um to %.3f, %.3f" $column $grid_row $distance [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
foreach entry $dropped {
  puts "Spare cells: cluster [lindex $entry 0],[lindex $entry 1] dropped, [lindex $entry 2]"
}

# Cluster report, where the flow names one
if {[info exists ::env(SPARE_REPORT)]} {
  set report [open $::env(SPARE_REPORT) w]
  puts $report "# cluster, lower left x and y (um) before legalization, move from its grid point (um)"
  foreach cluster $clusters {
    lassign $cluster column grid_row x y distance
    puts $report [format "%s%d_%d %.3f %.3f %.2f" $spare_prefix $column $grid_row [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance]
  }
  foreach entry $dropped {
    puts $report "# dropped ${spare_prefix}[lindex $entry 0]_[lindex $entry 1]: [lindex $entry 2]"
  }
  close $report
}
