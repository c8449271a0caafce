# Pin placement of the compact derivative
# The pin sides, the committed east and west order and the pitches are release 1.1's, and
# only the positions follow the smaller floorplan. The sample input sits at the middle of
# the west edge, the channel port on the east edge below the channel store, the results on
# the north edge over the results memory, and the register port, clocks, resets and scan
# on the south edge, with clk_core at its middle.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc bits {entry} {
  if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $entry -> name first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$name\[$bit\]"
    }
    return $names
  }
  return [list $entry]
}

proc macro_box {master pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
      lappend ys [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Places the pins in order from the start position, one pitch apart, along the edge.
proc place_row {names edge start pitch} {
  upvar die_x1 die_x1 die_y1 die_y1
  set position $start
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      utl::error FLW 920 "pin placement: no port $name"
    }
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_x1 $position] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_y1] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# Pin order file
set order {west {} east {}}
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge entry
  if {$edge ni {west east} || [llength $line] != 2} {
    utl::error FLW 921 "pin order: cannot read '$line'"
  }
  dict lappend order $edge {*}[bits $entry]
}
close $file

# West: sample input at mid-edge
set pitch 0.192
set west [dict get $order west]
place_row $west west [expr {0.5 * $die_y1 - 0.5 * $pitch * [llength $west]}] $pitch

# East: channel port, centred in the stretch below the channel store (the memories of
# u_back.u_chan), three M4 tracks apart
set east [dict get $order east]
lassign [macro_box fakeram_256x64 u_back.u_chan.*] - store_y0 - -
set pitch 0.144
if {$pitch * [llength $east] > $store_y0 - 4.0} {
  utl::error FLW 925 "pin placement: [llength $east] east pins do not fit below the channel store"
}
place_row $east east [expr {0.5 * $store_y0 - 0.5 * $pitch * [llength $east]}] $pitch

# North: results, over the results memory
set pitch 0.192
set north [concat res_valid res_ready [bits {res_data[0:63]}]]
set results_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [[$block getCoreArea] yMax] - [[$inst getBBox] yMax] < $dbu} {
    set results_x [expr {0.5 * ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / $dbu}]
  }
}
if {$results_x eq ""} {
  utl::error FLW 922 "pin placement: no results memory on the north edge"
}
place_row $north north [expr {$results_x - 0.5 * $pitch * [llength $north]}] $pitch

# South: register port beside the configuration memory, then clocks, resets and scan
set pitch 0.144
set config_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [[$inst getBBox] yMin] - [[$block getCoreArea] yMin] < $dbu} {
    set config_x1 [expr {double([[$inst getBBox] xMax]) / $dbu}]
  }
}
if {$config_x1 eq ""} {
  utl::error FLW 923 "pin placement: no configuration memory on the south edge"
}
set south_register [concat rst_reg_n clk_reg reg_req reg_ack reg_write [bits {reg_addr[0:11]}] [bits {reg_wdata[0:31]}] [bits {reg_rdata[0:31]}]]
place_row $south_register south [expr {$config_x1 + 2.0}] $pitch
place_row clk_core south [expr {0.5 * $die_x1}] $pitch
set south_scan [concat rst_core_n scan_en [bits {scan_in[0:8]}] [bits {scan_out[0:8]}]]
place_row $south_scan south [expr {0.5 * $die_x1 + 2.0}] $pitch

# Every port placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 924 "pin placement: port [$bterm getName] has no place"
  }
}
