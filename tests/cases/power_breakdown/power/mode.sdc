create_clock -name clk_core -period 0.943 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
