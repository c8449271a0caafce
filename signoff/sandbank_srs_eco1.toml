include = ["signoff/sandbank_srs_eco1.limits.toml", "signoff/sandbank_srs_common.toml", "signoff/sandbank_srs_base_grade.toml"]
design = "$build/eco1/design.json"

# Layout files, from the flow's default build folder (-D build=DIR for another). The design
# is the patched copy of the RTL and bench that make eco-source writes.
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/sandbank_srs.v"
def = "$build/flow/results/asap7/sandbank_srs/eco1/6_final.def"
gds = "$build/flow/results/asap7/sandbank_srs/eco1/6_final.gds"

# Supply points of the block's own die
[power]
# The supply is fed where the SoC's bumps land: each rail has a 16 um pad every 50 um, VSS
# half a pitch off VDD, on the M9 strap of its rail nearest the bump, with points every 4 um
# under the pad. These lines are written by scripts/bump_sources.py from the final DEF
# (--pitch 50 --pad 16 --step 4).
sources.VDD = [["M9", 28.080, 17.000], ["M9", 28.080, 21.000], ["M9", 28.080, 25.000], ["M9", 28.080, 29.000], ["M9", 28.080, 33.000], ["M9", 28.080, 67.000], ["M9", 28.080, 71.000], ["M9", 28.080, 75.000], ["M9", 28.080, 79.000], ["M9", 28.080, 83.000], ["M9", 28.080, 117.000], ["M9", 28.080, 121.000], ["M9", 28.080, 125.000], ["M9", 28.080, 129.000], ["M9", 28.080, 133.000], ["M9", 71.280, 17.000], ["M9", 71.280, 21.000], ["M9", 71.280, 25.000], ["M9", 71.280, 29.000], ["M9", 71.280, 33.000], ["M9", 71.280, 67.000], ["M9", 71.280, 71.000], ["M9", 71.280, 75.000], ["M9", 71.280, 79.000], ["M9", 71.280, 83.000], ["M9", 71.280, 117.000], ["M9", 71.280, 121.000], ["M9", 71.280, 125.000], ["M9", 71.280, 129.000], ["M9", 71.280, 133.000], ["M9", 125.280, 17.000], ["M9", 125.280, 21.000], ["M9", 125.280, 25.000], ["M9", 125.280, 29.000], ["M9", 125.280, 33.000], ["M9", 125.280, 67.000], ["M9", 125.280, 71.000], ["M9", 125.280, 75.000], ["M9", 125.280, 79.000], ["M9", 125.280, 83.000], ["M9", 125.280, 117.000], ["M9", 125.280, 121.000], ["M9", 125.280, 125.000], ["M9", 125.280, 129.000], ["M9", 125.280, 133.000], ["M9", 179.280, 17.000], ["M9", 179.280, 21.000], ["M9", 179.280, 25.000], ["M9", 179.280, 29.000], ["M9", 179.280, 33.000], ["M9", 179.280, 67.000], ["M9", 179.280, 71.000], ["M9", 179.280, 75.000], ["M9", 179.280, 79.000], ["M9", 179.280, 83.000], ["M9", 179.280, 117.000], ["M9", 179.280, 121.000], ["M9", 179.280, 125.000], ["M9", 179.280, 129.000], ["M9", 179.280, 133.000]]
sources.VSS = [["M9", 3.080, 1.071], ["M9", 3.080, 5.071], ["M9", 3.080, 42.000], ["M9", 3.080, 46.000], ["M9", 3.080, 50.000], ["M9", 3.080, 54.000], ["M9", 3.080, 58.000], ["M9", 3.080, 92.000], ["M9", 3.080, 96.000], ["M9", 3.080, 100.000], ["M9", 3.080, 104.000], ["M9", 3.080, 108.000], ["M9", 3.080, 142.000], ["M9", 3.080, 146.000], ["M9", 3.080, 150.000], ["M9", 46.280, 1.071], ["M9", 46.280, 5.071], ["M9", 46.280, 42.000], ["M9", 46.280, 46.000], ["M9", 46.280, 50.000], ["M9", 46.280, 54.000], ["M9", 46.280, 58.000], ["M9", 46.280, 92.000], ["M9", 46.280, 96.000], ["M9", 46.280, 100.000], ["M9", 46.280, 104.000], ["M9", 46.280, 108.000], ["M9", 46.280, 142.000], ["M9", 46.280, 146.000], ["M9", 46.280, 150.000], ["M9", 100.280, 1.071], ["M9", 100.280, 5.071], ["M9", 100.280, 42.000], ["M9", 100.280, 46.000], ["M9", 100.280, 50.000], ["M9", 100.280, 54.000], ["M9", 100.280, 58.000], ["M9", 100.280, 92.000], ["M9", 100.280, 96.000], ["M9", 100.280, 100.000], ["M9", 100.280, 104.000], ["M9", 100.280, 108.000], ["M9", 100.280, 142.000], ["M9", 100.280, 146.000], ["M9", 100.280, 150.000], ["M9", 154.280, 1.071], ["M9", 154.280, 5.071], ["M9", 154.280, 42.000], ["M9", 154.280, 46.000], ["M9", 154.280, 50.000], ["M9", 154.280, 54.000], ["M9", 154.280, 58.000], ["M9", 154.280, 92.000], ["M9", 154.280, 96.000], ["M9", 154.280, 100.000], ["M9", 154.280, 104.000], ["M9", 154.280, 108.000], ["M9", 154.280, 142.000], ["M9", 154.280, 146.000], ["M9", 154.280, 150.000], ["M9", 197.480, 1.071], ["M9", 197.480, 5.071], ["M9", 197.480, 42.000], ["M9", 197.480, 46.000], ["M9", 197.480, 50.000], ["M9", 197.480, 54.000], ["M9", 197.480, 58.000], ["M9", 197.480, 92.000], ["M9", 197.480, 96.000], ["M9", 197.480, 100.000], ["M9", 197.480, 104.000], ["M9", 197.480, 108.000], ["M9", 197.480, 142.000], ["M9", 197.480, 146.000], ["M9", 197.480, 150.000]]

# The ECO starts from the final 1.0 layout. The netlist and its logic change by the reset
# gates, and the base layers by the gates and the fillers taken out for them, so those three
# are not kept.
[frozen]
start = "$build/flow/results/asap7/sandbank_srs/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Targets of the change, from its plan: one register of 6 bits gets a reset, one gate a bit
# in front of its D pin, and at most three nets a bit are routed again (the old D net, the
# gate's output and the reset net it taps). The gates only lengthen D paths, so no hold
# buffer is planned, and no cell of the start moves, changes size or goes.
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 18
