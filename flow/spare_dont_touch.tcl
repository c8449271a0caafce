# Spare flops dont_touch, once the clock tree has given them leaves
# Sourced ahead of any repair after the tree. flow/spare_cells.tcl leaves the flops free
# because OpenROAD's tree builder stops at a dont_touch flop whose clock pin it has to move
# (ODB-0370).

set block [ord::get_db_block]
set spare_prefix spare_
set root_net [[$block findBTerm clk_core] getNet]

set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match "${spare_prefix}*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq $root_net)} {
      utl::error FLW 986 "spare flops: [$inst getName] is not on a leaf of the clock tree"
    }
  }
  $inst setDoNotTouch 1
  incr spare_flops
}
if {$spare_flops == 0} {
  utl::error FLW 987 "spare flops: none under the prefix $spare_prefix"
}
puts "Spare flops: $spare_flops on clock tree leaves, now dont_touch"
