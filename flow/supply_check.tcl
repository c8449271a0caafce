# Every supply pin on its net, and each net one connected grid
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Supply check: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 940 "supply check: $unconnected supply pins unconnected"
}
set placed_only [expr {[info exists ::supply_check_floorplan] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$placed_only
}
puts "Supply check: every supply pin connected, VDD and VSS grids connected"
