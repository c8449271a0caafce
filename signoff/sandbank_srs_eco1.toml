include = ["signoff/sandbank_srs_eco1.limits.toml", "signoff/sandbank_srs_common.toml"]
design = "$build/eco1/design.json"

# Layout files, from the flow's default build folder (-D build=DIR for another). The design
# is the patched copy of the RTL and bench that make eco-source writes.
[vars]
build = "build"

[files]
synth = "$build/eco1/synth/sandbank_srs.v"
def = "$build/flow/results/asap7/sandbank_srs/eco1/6_final.def"
gds = "$build/flow/results/asap7/sandbank_srs/eco1/6_final.gds"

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
