# Abstract and physical netlist of the final layout
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# M1 to M7 are blocked over the whole die, so the top routes around the block and meets its
# signal pins at the edges. M8 is blocked where the block's own straps run, and M9 holds
# only the supply pins, where the top's grid lands.
set full $::env(HANDOFF_LEF).full
write_abstract_lef -bloat_occupied_layers $full

set straps {}
set micron [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / double($micron)}] \
        [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
  }
}
if {![llength $straps]} {
  error "no M8 straps found"
}

set kept {M1 M2 M3 M4 M5 M6 M7}
set input [open $full]
set output [open $::env(HANDOFF_LEF) w]
set section ""
set layer ""
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  if {[string trim $line] eq "OBS"} {
    set section obs
    puts $output $line
    continue
  }
  if {$section eq "obs"} {
    if {[string trim $line] eq "END"} {
      puts $output "    LAYER M8 ;"
      puts $output [join $straps "\n"]
      set section ""
      puts $output $line
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$layer in $kept} {
        puts $output $line
      }
    } elseif {$layer in $kept} {
      puts $output $line
    }
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $full

write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
