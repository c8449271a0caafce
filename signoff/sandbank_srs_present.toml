include = ["signoff/sandbank_srs_present.limits.toml", "signoff/sandbank_srs_common.toml", "signoff/sandbank_srs_base_grade.toml"]
design = "$build/present/design.json"

# Layout files, from the flow's default build folder (-D build=DIR for another). The design
# is the patched copy of the RTL and bench that make present-source writes, with ECO 1's
# patch and the mends.
[vars]
build = "build"

[files]
synth = "$build/present/synth/sandbank_srs.v"
def = "$build/flow/results/asap7/sandbank_srs/present/6_final.def"
gds = "$build/flow/results/asap7/sandbank_srs/present/6_final.gds"

# The abstract is release 1.0's: ports, pin shapes and order, and outline stay as in its
# final layout, which make builds beside this one.
[frozen]
start = "$build/flow/results/asap7/sandbank_srs/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 stays in the SoC's present slot and keeps release 1.0's abstract"

# Supply points of release 1.0's die, unchanged, since the outline and grid are the same.
# make signoff checks that they equal release 1.0's configuration.
[power]
sources.VDD = [["M9", 28.080, 17.000], ["M9", 28.080, 21.000], ["M9", 28.080, 25.000], ["M9", 28.080, 29.000], ["M9", 28.080, 33.000], ["M9", 28.080, 67.000], ["M9", 28.080, 71.000], ["M9", 28.080, 75.000], ["M9", 28.080, 79.000], ["M9", 28.080, 83.000], ["M9", 28.080, 117.000], ["M9", 28.080, 121.000], ["M9", 28.080, 125.000], ["M9", 28.080, 129.000], ["M9", 28.080, 133.000], ["M9", 71.280, 17.000], ["M9", 71.280, 21.000], ["M9", 71.280, 25.000], ["M9", 71.280, 29.000], ["M9", 71.280, 33.000], ["M9", 71.280, 67.000], ["M9", 71.280, 71.000], ["M9", 71.280, 75.000], ["M9", 71.280, 79.000], ["M9", 71.280, 83.000], ["M9", 71.280, 117.000], ["M9", 71.280, 121.000], ["M9", 71.280, 125.000], ["M9", 71.280, 129.000], ["M9", 71.280, 133.000], ["M9", 125.280, 17.000], ["M9", 125.280, 21.000], ["M9", 125.280, 25.000], ["M9", 125.280, 29.000], ["M9", 125.280, 33.000], ["M9", 125.280, 67.000], ["M9", 125.280, 71.000], ["M9", 125.280, 75.000], ["M9", 125.280, 79.000], ["M9", 125.280, 83.000], ["M9", 125.280, 117.000], ["M9", 125.280, 121.000], ["M9", 125.280, 125.000], ["M9", 125.280, 129.000], ["M9", 125.280, 133.000], ["M9", 179.280, 17.000], ["M9", 179.280, 21.000], ["M9", 179.280, 25.000], ["M9", 179.280, 29.000], ["M9", 179.280, 33.000], ["M9", 179.280, 67.000], ["M9", 179.280, 71.000], ["M9", 179.280, 75.000], ["M9", 179.280, 79.000], ["M9", 179.280, 83.000], ["M9", 179.280, 117.000], ["M9", 179.280, 121.000], ["M9", 179.280, 125.000], ["M9", 179.280, 129.000], ["M9", 179.280, 133.000]]
sources.VSS = [["M9", 3.080, 1.071], ["M9", 3.080, 5.071], ["M9", 3.080, 42.000], ["M9", 3.080, 46.000], ["M9", 3.080, 50.000], ["M9", 3.080, 54.000], ["M9", 3.080, 58.000], ["M9", 3.080, 92.000], ["M9", 3.080, 96.000], ["M9", 3.080, 100.000], ["M9", 3.080, 104.000], ["M9", 3.080, 108.000], ["M9", 3.080, 142.000], ["M9", 3.080, 146.000], ["M9", 3.080, 150.000], ["M9", 46.280, 1.071], ["M9", 46.280, 5.071], ["M9", 46.280, 42.000], ["M9", 46.280, 46.000], ["M9", 46.280, 50.000], ["M9", 46.280, 54.000], ["M9", 46.280, 58.000], ["M9", 46.280, 92.000], ["M9", 46.280, 96.000], ["M9", 46.280, 100.000], ["M9", 46.280, 104.000], ["M9", 46.280, 108.000], ["M9", 46.280, 142.000], ["M9", 46.280, 146.000], ["M9", 46.280, 150.000], ["M9", 100.280, 1.071], ["M9", 100.280, 5.071], ["M9", 100.280, 42.000], ["M9", 100.280, 46.000], ["M9", 100.280, 50.000], ["M9", 100.280, 54.000], ["M9", 100.280, 58.000], ["M9", 100.280, 92.000], ["M9", 100.280, 96.000], ["M9", 100.280, 100.000], ["M9", 100.280, 104.000], ["M9", 100.280, 108.000], ["M9", 100.280, 142.000], ["M9", 100.280, 146.000], ["M9", 100.280, 150.000], ["M9", 154.280, 1.071], ["M9", 154.280, 5.071], ["M9", 154.280, 42.000], ["M9", 154.280, 46.000], ["M9", 154.280, 50.000], ["M9", 154.280, 54.000], ["M9", 154.280, 58.000], ["M9", 154.280, 92.000], ["M9", 154.280, 96.000], ["M9", 154.280, 100.000], ["M9", 154.280, 104.000], ["M9", 154.280, 108.000], ["M9", 154.280, 142.000], ["M9", 154.280, 146.000], ["M9", 154.280, 150.000], ["M9", 197.480, 1.071], ["M9", 197.480, 5.071], ["M9", 197.480, 42.000], ["M9", 197.480, 46.000], ["M9", 197.480, 50.000], ["M9", 197.480, 54.000], ["M9", 197.480, 58.000], ["M9", 197.480, 92.000], ["M9", 197.480, 96.000], ["M9", 197.480, 100.000], ["M9", 197.480, 104.000], ["M9", 197.480, 108.000], ["M9", 197.480, 142.000], ["M9", 197.480, 146.000], ["M9", 197.480, 150.000]]
