# Abstract and physical netlist of the final layout
read_db $::env(HANDOFF_DB)

# Every layer is blocked over the whole die, so the top routes around the block and meets
# its signal pins at the edges and its supply pins on M9.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
