# After global placement: regions off, a free relaxation, chains by location, then the
# spare cells
# The region sets the data-flow order (the tap power and the engines in the reorder pair's
# channel), but a region holds its members at its edges and keeps every other cell out,
# which lengthened the wire by about a quarter over release 2.0's (run compact-lp-11, with
# a second region for the writer and the control units: 402,447 um). A second, incremental global placement without the
# regions starts from that order and shortens the nets across the region edges while the
# units stay on their side of the die (run compact-lp-12: the tap route stays at about
# 51 um). Its target density is higher than the first placement's, since the relaxed
# placement must make up for the wire that the data-flow order costs. Without the writer's
# stage gates, 0.70, 0.75 and 0.80 routed 331.7, 328.3 and 324.3 thousand um against 2.0's
# 327.9 (run compact-lp-12); with them, 0.80, 0.85 and 0.90 routed 337.3, 331.0 and 332.7
# thousand (run compact-lp-13), all with no routing fault.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -incremental -density $::env(PLACE_RELAX_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
