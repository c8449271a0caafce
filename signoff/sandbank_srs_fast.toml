include = ["signoff/sandbank_srs_fast.limits.toml", "signoff/sandbank_srs_common.toml"]
design = "$build/fast/design.json"

# Layout files, from the flow's default build folder (-D build=DIR for another). The design
# is release 2.1's patched copy of the RTL and bench, with the grade's constraints and its
# bench runs at 833 ps, which make fast-source writes.
[vars]
build = "build"

[files]
synth = "$build/fast/synth/sandbank_srs.v"
def = "$build/flow/results/asap7/sandbank_srs/fast/6_final.def"
gds = "$build/flow/results/asap7/sandbank_srs/fast/6_final.gds"

# Modes of the 1.2 GHz grade, with its own constraints at 833 ps
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# The abstract is release 2.1's (and so 2.0's): ports, pin shapes and order, and outline stay
# as in its final layout, which make builds beside this one.
[frozen]
start = "$build/flow/results/asap7/sandbank_srs/compact_lp/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is a speed grade for release 2.1's slot and keeps its abstract"

# Supply points of release 2.0's die, unchanged, since the outline and grid are the same.
# make signoff checks that they equal release 2.0's configuration. The workload's activity
# is taken from its run at 833 ps.
[power]
workload = "+test=workload +period_ns=0.833"
sources.VDD = [["M9", 28.080, 17.000], ["M9", 28.080, 21.000], ["M9", 28.080, 25.000], ["M9", 28.080, 29.000], ["M9", 28.080, 33.000], ["M9", 28.080, 67.000], ["M9", 28.080, 71.000], ["M9", 28.080, 75.000], ["M9", 28.080, 79.000], ["M9", 28.080, 83.000], ["M9", 28.080, 117.000], ["M9", 28.080, 121.000], ["M9", 28.080, 125.000], ["M9", 28.080, 129.000], ["M9", 28.080, 133.000], ["M9", 71.280, 17.000], ["M9", 71.280, 21.000], ["M9", 71.280, 25.000], ["M9", 71.280, 29.000], ["M9", 71.280, 33.000], ["M9", 71.280, 67.000], ["M9", 71.280, 71.000], ["M9", 71.280, 75.000], ["M9", 71.280, 79.000], ["M9", 71.280, 83.000], ["M9", 71.280, 117.000], ["M9", 71.280, 121.000], ["M9", 71.280, 125.000], ["M9", 71.280, 129.000], ["M9", 71.280, 133.000], ["M9", 125.280, 17.000], ["M9", 125.280, 21.000], ["M9", 125.280, 25.000], ["M9", 125.280, 29.000], ["M9", 125.280, 33.000], ["M9", 125.280, 67.000], ["M9", 125.280, 71.000], ["M9", 125.280, 75.000], ["M9", 125.280, 79.000], ["M9", 125.280, 83.000], ["M9", 125.280, 117.000], ["M9", 125.280, 121.000], ["M9", 125.280, 125.000], ["M9", 125.280, 129.000], ["M9", 125.280, 133.000], ["M9", 179.280, 17.000], ["M9", 179.280, 21.000], ["M9", 179.280, 25.000], ["M9", 179.280, 29.000], ["M9", 179.280, 33.000], ["M9", 179.280, 67.000], ["M9", 179.280, 71.000], ["M9", 179.280, 75.000], ["M9", 179.280, 79.000], ["M9", 179.280, 83.000], ["M9", 179.280, 117.000], ["M9", 179.280, 121.000], ["M9", 179.280, 125.000], ["M9", 179.280, 129.000], ["M9", 179.280, 133.000]]
sources.VSS = [["M9", 3.080, 1.071], ["M9", 3.080, 5.071], ["M9", 3.080, 42.000], ["M9", 3.080, 46.000], ["M9", 3.080, 50.000], ["M9", 3.080, 54.000], ["M9", 3.080, 58.000], ["M9", 3.080, 92.000], ["M9", 3.080, 96.000], ["M9", 3.080, 100.000], ["M9", 3.080, 104.000], ["M9", 3.080, 108.000], ["M9", 46.280, 1.071], ["M9", 46.280, 5.071], ["M9", 46.280, 42.000], ["M9", 46.280, 46.000], ["M9", 46.280, 50.000], ["M9", 46.280, 54.000], ["M9", 46.280, 58.000], ["M9", 46.280, 92.000], ["M9", 46.280, 96.000], ["M9", 46.280, 100.000], ["M9", 46.280, 104.000], ["M9", 46.280, 108.000], ["M9", 100.280, 1.071], ["M9", 100.280, 5.071], ["M9", 100.280, 42.000], ["M9", 100.280, 46.000], ["M9", 100.280, 50.000], ["M9", 100.280, 54.000], ["M9", 100.280, 58.000], ["M9", 100.280, 92.000], ["M9", 100.280, 96.000], ["M9", 100.280, 100.000], ["M9", 100.280, 104.000], ["M9", 100.280, 108.000], ["M9", 154.280, 1.071], ["M9", 154.280, 5.071], ["M9", 154.280, 42.000], ["M9", 154.280, 46.000], ["M9", 154.280, 50.000], ["M9", 154.280, 54.000], ["M9", 154.280, 58.000], ["M9", 154.280, 92.000], ["M9", 154.280, 96.000], ["M9", 154.280, 100.000], ["M9", 154.280, 104.000], ["M9", 154.280, 108.000]]

# Goals of release 3.0, set before its first sign-off run. Power may rise to 85.0 mW from
# release 2.1's 75.214 mW (run clean-09): of that figure the specification's fixed macro
# estimate (21.00 mW) and the leakage (2.14 mW) do not follow the clock, and the other
# 52.07 mW scaled by 943/833 gives 58.95 mW, so 2.1's netlist would draw about 82.1 mW at
# 833 ps. The remaining 2.9 mW pays for the closure: pipeline flops (about 1.8 uW each at
# 833 ps), larger drivers and SLVT cells. The wire, spares included, stays within 2.1's
# bound. Hold cells, spares, tap route, Vt share and clock insertion are counted by the
# project's own checks in make signoff.
[[goal]]
figure = "power_mw"
max = 85.0

[[goal]]
figure = "wire_length_um"
max = 327874
