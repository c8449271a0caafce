# Before the clock tree

# Clock wire estimate
# The tree is routed on M4 and up; M5's figures stand for it, in place of the platform's
# mean clock wire, which is nearly three times as resistive.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc move_to {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
}

# Memory clock pins
# Every memory has a clock gate of its own that drives nothing but its clock pins. The pins
# leave the clock net while the tree is built, so the builder does not give the memories a
# separate, earlier tree; the post-tree step hangs each gate on the register tree. The gate
# moves next to its memory's clock pin first.
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    set gate {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set gate [$load getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 970 "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set pin_box [$iterm getBBox]
    move_to $gate [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$gate getName]]
    $iterm disconnect
  }
}

# Register clock gates
# Each gate that drives registers sits at the centre of its loads, so its branch of the
# tree starts where the registers are.
set register_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  move_to $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr register_gates
}
detailed_placement
puts "Clock tree: [llength $::memory_clock_pins] memory clock pins off the tree, $register_gates register clock gates at their loads"
