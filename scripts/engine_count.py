#!/usr/bin/env python3
"""Count the window engines of a flat netlist by their instance names, with the cells and flops of each."""

import argparse
import collections
import re
import sys

from cell_count import instances

ENGINE = re.compile(r"^u_back\.g_engine\[(\d+)\]\.u_engine[./]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--engines", type=int, required=True, help="the count that the netlist must hold")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    cells = collections.Counter()
    flops = collections.Counter()
    for master, name in instances(text):
        match = ENGINE.match(name)
        if not match:
            continue
        engine = int(match.group(1))
        cells[engine] += 1
        if master.startswith(("DFF", "SDF")):
            flops[engine] += 1

    for engine in sorted(cells):
        print(f"engine {engine}: {cells[engine]} cells, {flops[engine]} flops")
    found = sorted(cells)
    if found != list(range(args.engines)):
        print(f"FAIL {args.netlist} holds engines {found}, expected 0 to {args.engines - 1}")
        return 1
    if any(flops[engine] == 0 for engine in found):
        print(f"FAIL an engine of {args.netlist} has no flop")
        return 1
    print(f"pass {args.engines} window engines in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
