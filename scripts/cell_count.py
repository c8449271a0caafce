#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit (first level of the instance path) and by Vt."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def instances(text):
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        yield master, name.lstrip("\\")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    return {"L": "LVT", "R": "RVT", "SL": "SLVT"}[match.group(1)] if match else "memory"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--slvt-max", type=float, help="largest SLVT share of the cells in percent")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    by_unit = collections.Counter()
    flops = collections.Counter()
    by_vt = collections.Counter()
    for master, name in instances(text):
        unit = unit_of(name)
        by_unit[unit] += 1
        by_vt[vt_of(master)] += 1
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1
    if not by_unit:
        print(f"error: no cells found in {args.netlist}", file=sys.stderr)
        return 1

    cells = sum(count for vt, count in by_vt.items() if vt != "memory")
    print(f"{'unit':<24}{'cells':>8}{'flops':>8}")
    for unit, count in sorted(by_unit.items()):
        print(f"{unit:<24}{count:>8}{flops[unit]:>8}")
    print(f"{'total':<24}{sum(by_unit.values()):>8}{sum(flops.values()):>8}")
    print()
    for vt in ("LVT", "RVT", "SLVT", "memory"):
        share = 100.0 * by_vt[vt] / cells if vt != "memory" else 0.0
        print(f"{vt:<8}{by_vt[vt]:>8}" + (f"{share:>8.1f}%" if vt != "memory" else ""))

    if args.slvt_max is not None:
        share = 100.0 * by_vt["SLVT"] / cells
        if share > args.slvt_max:
            print(f"FAIL SLVT share {share:.1f}% is over {args.slvt_max}%")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
