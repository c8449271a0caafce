#!/usr/bin/env python3
"""Turn a cell usage report with the units kept apart into a table of cells, flops and area by unit."""

import argparse
import re
import sys

HEADER = re.compile(r"^=== (\S+) ===$")
TOTAL = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+cells$")
CELL = re.compile(r"^\s*(\d+)\s+([0-9.]+|-)\s+(\S+)$")


def read_modules(path):
    modules = {}
    name = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("==="):
                name = None
            header = HEADER.match(line.strip())
            if header:
                name = header.group(1)
                modules[name] = {"cells": 0, "area": 0.0, "flops": 0, "children": {}}
                continue
            if name is None:
                continue
            total = TOTAL.match(line)
            if total:
                modules[name]["cells"] = int(total.group(1))
                modules[name]["area"] = float(total.group(2))
                continue
            cell = CELL.match(line)
            if cell:
                count, master = int(cell.group(1)), cell.group(3)
                if master.startswith(("DFF", "SDF")):
                    modules[name]["flops"] += count
                modules[name]["children"][master] = count
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    modules = read_modules(args.report)
    if args.top not in modules:
        print(f"error: no module {args.top} in {args.report}", file=sys.stderr)
        return 1
    units = [name for name in modules if name != args.top]
    top = modules[args.top]
    # The top counts its kept units as cells; the rest of its cells is its own glue.
    own_cells = top["cells"] - sum(top["children"].get(unit, 0) for unit in units)
    print(f"{'unit':<24}{'cells':>8}{'flops':>8}{'area um2':>12}")
    total_cells = own_cells
    total_flops = top["flops"]
    for unit in sorted(units):
        module = modules[unit]
        instances = top["children"].get(unit, 1)
        cells = module["cells"] * instances
        total_cells += cells
        total_flops += module["flops"] * instances
        print(f"{unit:<24}{cells:>8}{module['flops'] * instances:>8}{module['area'] * instances:>12.1f}")
    print(f"{'top level':<24}{own_cells:>8}{top['flops']:>8}{'':>12}")
    print(f"{'total':<24}{total_cells:>8}{total_flops:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
