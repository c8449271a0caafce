#!/usr/bin/env python3
"""Compare two flat netlists by unit, cells and flops, with the back end's units and engines apart."""

import argparse
import collections
import re
import sys

from cell_count import instances

BACK_UNIT = re.compile(r"^(u_back\.(?:g_engine\[\d+\]|u_\w+))[./]")


def unit_of(name):
    match = BACK_UNIT.match(name)
    if match:
        return match.group(1)
    return name.split(".", 1)[0] if "." in name else "(top)"


def count(path):
    with open(path) as stream:
        text = stream.read()
    cells = collections.Counter()
    flops = collections.Counter()
    for master, name in instances(text):
        if master.startswith("fake"):
            continue
        unit = unit_of(name)
        cells[unit] += 1
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1
    if not cells:
        raise SystemExit(f"unit_compare: no cells found in {path}")
    return cells, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--cells-added", type=int, nargs=2, metavar=("MIN", "MAX"))
    parser.add_argument("--flops-added", type=int, nargs=2, metavar=("MIN", "MAX"))
    args = parser.parse_args()

    cells_before, flops_before = count(args.before)
    cells_after, flops_after = count(args.after)
    units = sorted(set(cells_before) | set(cells_after))
    print(f"{'unit':<28}{'cells':>8}{'cells':>8}{'added':>8}{'flops':>8}{'flops':>8}{'added':>8}")
    for unit in units:
        print(f"{unit:<28}{cells_before[unit]:>8}{cells_after[unit]:>8}{cells_after[unit] - cells_before[unit]:>8}"
              f"{flops_before[unit]:>8}{flops_after[unit]:>8}{flops_after[unit] - flops_before[unit]:>8}")
    cells_added = sum(cells_after.values()) - sum(cells_before.values())
    flops_added = sum(flops_after.values()) - sum(flops_before.values())
    print(f"{'total':<28}{sum(cells_before.values()):>8}{sum(cells_after.values()):>8}{cells_added:>8}"
          f"{sum(flops_before.values()):>8}{sum(flops_after.values()):>8}{flops_added:>8}")

    status = 0
    for label, added, bounds in (("cells", cells_added, args.cells_added), ("flops", flops_added, args.flops_added)):
        if bounds is None:
            continue
        if not bounds[0] <= added <= bounds[1]:
            print(f"FAIL {added} {label} added, expected {bounds[0]} to {bounds[1]}")
            status = 1
        else:
            print(f"pass {added} {label} added, within {bounds[0]} to {bounds[1]}")
    return status


if __name__ == "__main__":
    sys.exit(main())
