#!/usr/bin/env python3
"""Write a speed grade's design file from a patched copy's: its core period, given to every bench run, and its constraints."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sdc", action="append", required=True, help="the grade's functional constraints")
parser.add_argument("--flow-config", required=True, help="the grade's layout settings")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))

# The bench takes the core period as a plusarg, so the workload's activity is measured at
# the grade's clock.
cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(cores) != 1:
    raise SystemExit("grade_design: the design file has no single clk_core")
cores[0]["period_ns"] = args.period_ns
cores[0]["target_ns"] = args.period_ns
runs = design["bench"]["plusargs"]
if any("+period_ns=" in run for run in runs):
    raise SystemExit("grade_design: a bench run already sets its period")
design["bench"]["plusargs"] = [f"{run} +period_ns={args.period_ns}" for run in runs]

design["flow"]["sdc"] = args.sdc
design["flow"]["config"] = args.flow_config

with open(args.output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
