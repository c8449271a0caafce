# Netlist of the placed layout for the equivalence check, with scan held off
# The scan outputs leave the netlist (their logic stays), and the taps, which have no
# function, are not written.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
