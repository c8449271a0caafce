# After global placement: regions off, chains by location, then the spare cells
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
