#!/usr/bin/env python3
"""Write the eqcheck job that compares a netlist in FOLDER/in with the reference written there."""

import argparse
import os


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, help="job folder; the inputs lie in its folder in/")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_reg"])
    parser.add_argument("--resets", nargs="+", default=["rst_core_n", "rst_reg_n"], help="active-low resets")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    args = parser.parse_args()

    inputs = os.path.join(os.path.realpath(args.folder), "in")
    stages = "in/stages" if os.path.isdir(os.path.join(inputs, "stages")) else None
    libs = [os.path.realpath(lib) for lib in args.libs]

    # Where the reference holds x (reads past the end of an array, say), any value of the
    # netlist is allowed there, as in simulation.
    with open(os.path.join(inputs, "ref.findings")) as stream:
        kinds = {line.split()[0] for line in stream if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    if "stop" in kinds:
        raise SystemExit("the reference was not written: see ref.findings")
    resets = ", ".join(f"{name}: 0" for name in args.resets)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        f"reset: {{{resets}}}",
        # The specification's shortest reset: 8 cycles of each clock.
        "reset_cycles: 8",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        # Two clocks: glitches and crossings are left to the crossing check of sign-off.
        "control_rule: off",
        # Scan held off, as in functional mode.
        "constants: {scan_en: 0}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.trace.log",
    ]
    if stages:
        lines.append(f"hints: ['{stages}']")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
