# Placed netlist for the scan shift run, scan outputs kept and taps left out
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
