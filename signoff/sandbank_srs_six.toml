include = ["signoff/sandbank_srs_six.limits.toml", "signoff/sandbank_srs_common.toml", "signoff/sandbank_srs_base_grade.toml"]
design = "$build/six/design.json"

# Layout files, from the flow's default build folder (-D build=DIR for another). The design
# is the patched copy of the RTL and bench that make six-source writes, with six window
# engines, and the layout starts from its own synthesis with inferred clock gates.
[vars]
build = "build"

[files]
synth = "$build/six/synth/sandbank_srs.v"
def = "$build/flow/results/asap7/sandbank_srs/six/6_final.def"
gds = "$build/flow/results/asap7/sandbank_srs/six/6_final.gds"

# The abstract is release 2.1's: ports, pin shapes and order, and outline stay as in its
# final layout, which make builds beside this one.
[frozen]
start = "$build/flow/results/asap7/sandbank_srs/compact_lp/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 goes into release 2.1's slot and keeps its abstract"

# Supply points of release 2.0's die, unchanged, since the outline and grid are the same.
# make signoff checks that they equal release 2.0's configuration.
[power]
sources.VDD = [["M9", 28.080, 17.000], ["M9", 28.080, 21.000], ["M9", 28.080, 25.000], ["M9", 28.080, 29.000], ["M9", 28.080, 33.000], ["M9", 28.080, 67.000], ["M9", 28.080, 71.000], ["M9", 28.080, 75.000], ["M9", 28.080, 79.000], ["M9", 28.080, 83.000], ["M9", 28.080, 117.000], ["M9", 28.080, 121.000], ["M9", 28.080, 125.000], ["M9", 28.080, 129.000], ["M9", 28.080, 133.000], ["M9", 71.280, 17.000], ["M9", 71.280, 21.000], ["M9", 71.280, 25.000], ["M9", 71.280, 29.000], ["M9", 71.280, 33.000], ["M9", 71.280, 67.000], ["M9", 71.280, 71.000], ["M9", 71.280, 75.000], ["M9", 71.280, 79.000], ["M9", 71.280, 83.000], ["M9", 71.280, 117.000], ["M9", 71.280, 121.000], ["M9", 71.280, 125.000], ["M9", 71.280, 129.000], ["M9", 71.280, 133.000], ["M9", 125.280, 17.000], ["M9", 125.280, 21.000], ["M9", 125.280, 25.000], ["M9", 125.280, 29.000], ["M9", 125.280, 33.000], ["M9", 125.280, 67.000], ["M9", 125.280, 71.000], ["M9", 125.280, 75.000], ["M9", 125.280, 79.000], ["M9", 125.280, 83.000], ["M9", 125.280, 117.000], ["M9", 125.280, 121.000], ["M9", 125.280, 125.000], ["M9", 125.280, 129.000], ["M9", 125.280, 133.000], ["M9", 179.280, 17.000], ["M9", 179.280, 21.000], ["M9", 179.280, 25.000], ["M9", 179.280, 29.000], ["M9", 179.280, 33.000], ["M9", 179.280, 67.000], ["M9", 179.280, 71.000], ["M9", 179.280, 75.000], ["M9", 179.280, 79.000], ["M9", 179.280, 83.000], ["M9", 179.280, 117.000], ["M9", 179.280, 121.000], ["M9", 179.280, 125.000], ["M9", 179.280, 129.000], ["M9", 179.280, 133.000]]
sources.VSS = [["M9", 3.080, 1.071], ["M9", 3.080, 5.071], ["M9", 3.080, 42.000], ["M9", 3.080, 46.000], ["M9", 3.080, 50.000], ["M9", 3.080, 54.000], ["M9", 3.080, 58.000], ["M9", 3.080, 92.000], ["M9", 3.080, 96.000], ["M9", 3.080, 100.000], ["M9", 3.080, 104.000], ["M9", 3.080, 108.000], ["M9", 46.280, 1.071], ["M9", 46.280, 5.071], ["M9", 46.280, 42.000], ["M9", 46.280, 46.000], ["M9", 46.280, 50.000], ["M9", 46.280, 54.000], ["M9", 46.280, 58.000], ["M9", 46.280, 92.000], ["M9", 46.280, 96.000], ["M9", 46.280, 100.000], ["M9", 46.280, 104.000], ["M9", 46.280, 108.000], ["M9", 100.280, 1.071], ["M9", 100.280, 5.071], ["M9", 100.280, 42.000], ["M9", 100.280, 46.000], ["M9", 100.280, 50.000], ["M9", 100.280, 54.000], ["M9", 100.280, 58.000], ["M9", 100.280, 92.000], ["M9", 100.280, 96.000], ["M9", 100.280, 100.000], ["M9", 100.280, 104.000], ["M9", 100.280, 108.000], ["M9", 154.280, 1.071], ["M9", 154.280, 5.071], ["M9", 154.280, 42.000], ["M9", 154.280, 46.000], ["M9", 154.280, 50.000], ["M9", 154.280, 54.000], ["M9", 154.280, 58.000], ["M9", 154.280, 92.000], ["M9", 154.280, 96.000], ["M9", 154.280, 100.000], ["M9", 154.280, 104.000], ["M9", 154.280, 108.000]]

# Targets of release 2.2, set before its first sign-off run.
# Power keeps release 2.1's goal for the slot. The workload needs at most four engines, so
# the two new ones stay idle with their accumulator and done-slot clocks gated; they add
# about 0.12 mW each (2.0's four engines drew 0.47 mW, run power-01), plus the tap fan-out's
# load and their share of the clock tree.
# The wire is release 2.1's 318,492 um (run clean-09) plus 5.6 um, 2.1's mean for a placed
# cell, for each of about 3,000 added cells, rounded up. Synthesis added 3,775 cells
# (run six-01), so at 2.1's mean this goal leaves about 3,600 um less than its basis.
# The hold cells, spares, tap route and engine count are the project's own checks in make
# signoff, since sign-off has no such figures.
[[goal]]
figure = "die_area_um2"
max = 28000

[[goal]]
figure = "power_mw"
max = 76.5

[[goal]]
figure = "wire_length_um"
max = 336000
