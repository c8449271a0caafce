# Sandbank-SRS, 1.2 GHz speed grade: the specification's limits for the block sandbank_srs with
# the core clock at 833 ps. The core clock's port budgets keep the specification's share of the
# period (380, 425 and 470 of 943 ps, rounded up to 0.01%), since the neighbours run on the same
# faster clock. Every other limit is the block's.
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
max_delay_ns = 0.833                # longest bound on a crossing or an asynchronous input, in every mode

# clocks in functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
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

# west: sample input, 380 of 943 ps (335.7 ps at 833)
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_pct = [0.0, 40.30]
output_pct = [0.0, 40.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# east: channel read port, address 425 and data 470 of 943 ps (375.4 and 415.3 ps at 833)
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_pct = [0.0, 45.07]
output_pct = [0.0, 49.85]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# north: results, 380 of 943 ps (335.7 ps at 833)
[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0.0, 40.30]
output_pct = [0.0, 40.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# south: register port, on clk_reg, unchanged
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

# throughput: 8 antennas of a full-band comb-4 symbol within a 30 kHz symbol, kept in cycles at
# the block's figure (35,348), tighter than the 40,016 cycles that 833 ps would allow
[[goal]]
figure = "bench_symbol_cycles"
max = 35348

# east read port: data at most 4 cycles after an accepted request
[[goal]]
figure = "bench_read_latency_max"
max = 4

# outline: the compact slot's die (release 2.0's abstract)
[[goal]]
figure = "die_area_um2"
max = 28000
