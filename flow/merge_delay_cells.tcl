# Series delay cells of hold repair, merged
# Hold repair adds its smallest delay cell one pass at a time, so a pin that needs 25 ps
# gets two HB1 in series and one that needs 36 ps three (in run compact-lp-13, 344 of 1,235
# runs of delay cells held two to four). One HB3 or HB4 gives that delay in 75% or 58% of the area, with one cell and one
# net less. Each run of hold cells in series becomes the fewest delay cells whose delays at
# the fast corner add up to at least the run's; hold repair then runs again for the few
# pins that the change leaves short.

proc ::merge_delay_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Delays at the fast corner, at a light load (ps)
  set delays {HB1xp67 12 HB2xp67 19 HB3xp67 27 HB4xp67 35}
  set longest 35

  proc only_load {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return NULL
    }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}
  }
  proc is_hold_cell {inst} {
    expr {[string match hold* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]}
  }

  # Runs: a hold cell whose input does not come from another one alone, and the hold cells
  # that follow it, each the only load of the one before
  set runs {}
  foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [is_hold_cell [$driver getInst]] && [only_load $input] ne "NULL"} {
      continue
    }
    set run [list $inst]
    while 1 {
      set load [only_load [[[lindex $run end] findITerm Y] getNet]]
      if {$load eq "NULL" || ![is_hold_cell [$load getInst]]} {
        break
      }
      lappend run [$load getInst]
    }
    if {[llength $run] > 1} {
      lappend runs $run
    }
  }

  set merged 0
  set removed 0
  foreach run $runs {
    set total 0
    foreach cell $run {
      set total [expr {$total + [dict get $delays [string range [[$cell getMaster] getName] 0 6]]}]
    }
    set count [expr {int(ceil(double($total) / $longest))}]
    if {$count >= [llength $run]} {
      continue
    }

    # The first cell covers what the HB4 cells after it leave
    set rest [expr {$total - $longest * ($count - 1)}]
    set first HB4xp67
    foreach {name delay} $delays {
      if {$delay >= $rest} {
        set first $name
        break
      }
    }
    set threshold [string range [[[lindex $run 0] getMaster] getName] 7 end]
    set kept [lrange $run 0 [expr {$count - 1}]]
    set output [[[lindex $run end] findITerm Y] getNet]
    foreach cell [lrange $run $count end] {
      [$cell findITerm A] disconnect
      [$cell findITerm Y] disconnect
      odb::dbInst_destroy $cell
      incr removed
    }
    [[lindex $kept end] findITerm Y] disconnect
    [[lindex $kept end] findITerm Y] connect $output
    foreach cell $kept {
      $cell swapMaster [$db findMaster HB4xp67$threshold]
    }
    [lindex $kept 0] swapMaster [$db findMaster $first$threshold]
    incr merged
  }

  set unused {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend unused $net
    }
  }
  foreach net $unused {
    odb::dbNet_destroy $net
  }
  puts "Delay cells: [llength $runs] runs of hold cells in series, $merged merged, $removed cells removed"
}
