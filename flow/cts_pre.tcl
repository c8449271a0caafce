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

# Memory clock gates
# Every memory has a clock gate of its own that drives nothing but its clock pins (25 fF
# each, two on a register file). The gate becomes ICGx5, which drives that load, and stands
# at the memory's clock pin. The pins stay on the clock net while the tree is built: the
# builder balances each gate's branch against the registers, so the gates join the register
# tree at the level of the other clock gates and the memories are clocked with the
# registers. Taking the pins off the net and hanging the gates on the tree afterwards loaded
# the tree's upper nets with long wires and doubled the skew (runs route-03 and route-05).
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set gate {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        set gate [$load getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 970 "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
    dict set memory_gates [$gate getName] 1
    set pin_box [$iterm getBBox]
    move_to $gate [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
}

# Register clock gates
# Each gate that drives registers sits at the centre of its loads, so its branch of the
# tree starts where the registers are. A memory's gate stays at its clock pin.
set register_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $memory_gates [$inst getName]]} {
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
puts "Clock tree: [dict size $memory_gates] memory clock gates at their pins, $register_gates register clock gates at their loads"
