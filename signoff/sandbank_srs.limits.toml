# Sandbank-SRS: the specification's limits for the block sandbank_srs
kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000 cells

[limits]
size_ratio = 1.0                    # so that cells is the ceiling itself
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[timing]
max_delay_ns = 0.943                # longest bound on a crossing or an asynchronous input

# clocks in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift drives both clock ports at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west: sample input
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# east: channel read port
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# north: results
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# south: register port, on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift: tester ports against the 10 ns shift clocks
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: 8 antennas of a full-band comb-4 symbol within a 30 kHz symbol (33.33 us at 0.943 ns)
[[goal]]
figure = "bench_symbol_cycles"
max = 35348

# east read port: data at most 4 cycles after an accepted request
[[goal]]
figure = "bench_read_latency_max"
max = 4

# outline at RTL freeze: 7,609 um2 of cells and 8,713 um2 of memories at 53% starting
# utilization, 1.4:1 wide east-west, with the core margin
[[goal]]
figure = "die_area_um2"
max = 32000
