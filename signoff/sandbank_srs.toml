include = ["signoff/sandbank_srs.limits.toml", "signoff/sandbank_srs_common.toml", "signoff/sandbank_srs_base_grade.toml"]
design = "design.json"

# Layout files, from the flow's default build folder (-D build=DIR for another)
[vars]
build = "build"

[files]
synth = "$build/synth/sandbank_srs.v"
def = "$build/flow/results/asap7/sandbank_srs/base/6_final.def"
gds = "$build/flow/results/asap7/sandbank_srs/base/6_final.gds"

# Supply points of the block's own die
[power]
# The supply is fed where the SoC's bumps land: each rail has a 16 um pad every 50 um, VSS
# half a pitch off VDD, on the M9 strap of its rail nearest the bump, with points every 4 um
# under the pad. These lines are written by scripts/bump_sources.py from the final DEF
# (--pitch 50 --pad 16 --step 4).
sources.VDD = [["M9", 28.080, 17.000], ["M9", 28.080, 21.000], ["M9", 28.080, 25.000], ["M9", 28.080, 29.000], ["M9", 28.080, 33.000], ["M9", 28.080, 67.000], ["M9", 28.080, 71.000], ["M9", 28.080, 75.000], ["M9", 28.080, 79.000], ["M9", 28.080, 83.000], ["M9", 28.080, 117.000], ["M9", 28.080, 121.000], ["M9", 28.080, 125.000], ["M9", 28.080, 129.000], ["M9", 28.080, 133.000], ["M9", 71.280, 17.000], ["M9", 71.280, 21.000], ["M9", 71.280, 25.000], ["M9", 71.280, 29.000], ["M9", 71.280, 33.000], ["M9", 71.280, 67.000], ["M9", 71.280, 71.000], ["M9", 71.280, 75.000], ["M9", 71.280, 79.000], ["M9", 71.280, 83.000], ["M9", 71.280, 117.000], ["M9", 71.280, 121.000], ["M9", 71.280, 125.000], ["M9", 71.280, 129.000], ["M9", 71.280, 133.000], ["M9", 125.280, 17.000], ["M9", 125.280, 21.000], ["M9", 125.280, 25.000], ["M9", 125.280, 29.000], ["M9", 125.280, 33.000], ["M9", 125.280, 67.000], ["M9", 125.280, 71.000], ["M9", 125.280, 75.000], ["M9", 125.280, 79.000], ["M9", 125.280, 83.000], ["M9", 125.280, 117.000], ["M9", 125.280, 121.000], ["M9", 125.280, 125.000], ["M9", 125.280, 129.000], ["M9", 125.280, 133.000], ["M9", 179.280, 17.000], ["M9", 179.280, 21.000], ["M9", 179.280, 25.000], ["M9", 179.280, 29.000], ["M9", 179.280, 33.000], ["M9", 179.280, 67.000], ["M9", 179.280, 71.000], ["M9", 179.280, 75.000], ["M9", 179.280, 79.000], ["M9", 179.280, 83.000], ["M9", 179.280, 117.000], ["M9", 179.280, 121.000], ["M9", 179.280, 125.000], ["M9", 179.280, 129.000], ["M9", 179.280, 133.000]]
sources.VSS = [["M9", 3.080, 1.071], ["M9", 3.080, 5.071], ["M9", 3.080, 42.000], ["M9", 3.080, 46.000], ["M9", 3.080, 50.000], ["M9", 3.080, 54.000], ["M9", 3.080, 58.000], ["M9", 3.080, 92.000], ["M9", 3.080, 96.000], ["M9", 3.080, 100.000], ["M9", 3.080, 104.000], ["M9", 3.080, 108.000], ["M9", 3.080, 142.000], ["M9", 3.080, 146.000], ["M9", 3.080, 150.000], ["M9", 46.280, 1.071], ["M9", 46.280, 5.071], ["M9", 46.280, 42.000], ["M9", 46.280, 46.000], ["M9", 46.280, 50.000], ["M9", 46.280, 54.000], ["M9", 46.280, 58.000], ["M9", 46.280, 92.000], ["M9", 46.280, 96.000], ["M9", 46.280, 100.000], ["M9", 46.280, 104.000], ["M9", 46.280, 108.000], ["M9", 46.280, 142.000], ["M9", 46.280, 146.000], ["M9", 46.280, 150.000], ["M9", 100.280, 1.071], ["M9", 100.280, 5.071], ["M9", 100.280, 42.000], ["M9", 100.280, 46.000], ["M9", 100.280, 50.000], ["M9", 100.280, 54.000], ["M9", 100.280, 58.000], ["M9", 100.280, 92.000], ["M9", 100.280, 96.000], ["M9", 100.280, 100.000], ["M9", 100.280, 104.000], ["M9", 100.280, 108.000], ["M9", 100.280, 142.000], ["M9", 100.280, 146.000], ["M9", 100.280, 150.000], ["M9", 154.280, 1.071], ["M9", 154.280, 5.071], ["M9", 154.280, 42.000], ["M9", 154.280, 46.000], ["M9", 154.280, 50.000], ["M9", 154.280, 54.000], ["M9", 154.280, 58.000], ["M9", 154.280, 92.000], ["M9", 154.280, 96.000], ["M9", 154.280, 100.000], ["M9", 154.280, 104.000], ["M9", 154.280, 108.000], ["M9", 154.280, 142.000], ["M9", 154.280, 146.000], ["M9", 154.280, 150.000], ["M9", 197.480, 1.071], ["M9", 197.480, 5.071], ["M9", 197.480, 42.000], ["M9", 197.480, 46.000], ["M9", 197.480, 50.000], ["M9", 197.480, 54.000], ["M9", 197.480, 58.000], ["M9", 197.480, 92.000], ["M9", 197.480, 96.000], ["M9", 197.480, 100.000], ["M9", 197.480, 104.000], ["M9", 197.480, 108.000], ["M9", 197.480, 142.000], ["M9", 197.480, 146.000], ["M9", 197.480, 150.000]]

