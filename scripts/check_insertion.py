#!/usr/bin/env python3
"""Insertion delay and skew of clk_core from the arrival lists of the routed layout."""

import argparse
import sys


def read_arrivals(path):
    corner = None
    arrivals = {"register": [], "memory": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                if len(fields) > 2 and fields[1] == "corner":
                    corner = fields[2].rstrip(",")
                continue
            if len(fields) != 3 or fields[1] not in arrivals:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
            arrivals[fields[1]].append(float(fields[2]))
    if corner is None:
        raise ValueError(f"{path}: no corner line")
    if not arrivals["register"]:
        raise ValueError(f"{path}: no register clock pins")
    return corner, arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="arrival lists, one a corner")
    parser.add_argument("--limit", type=float, required=True, help="largest insertion delay, ps")
    parser.add_argument("--skew-limit", type=float, help="largest spread of arrivals over every sink, ps")
    arguments = parser.parse_args()

    failed = False
    print(f"{'corner':8} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6} {'registers':>9} {'memories':>18}")
    for path in arguments.arrivals:
        try:
            corner, arrivals = read_arrivals(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        every = arrivals["register"] + arrivals["memory"]
        insertion = max(every)
        memories = arrivals["memory"]
        registers = arrivals["register"]
        memory_span = f"{min(memories):.1f} to {max(memories):.1f}" if memories else "none"
        print(f"{corner:8} {len(every):6d} {min(every):7.1f} {sum(every) / len(every):7.1f} {insertion:7.1f}"
              f" {insertion - min(every):6.1f} {max(registers) - min(registers):9.1f} {memory_span:>18}")
        if insertion > arguments.limit:
            print(f"FAIL {corner}: insertion delay {insertion:.1f} ps is over {arguments.limit:.1f} ps")
            failed = True
        if arguments.skew_limit is not None and insertion - min(every) > arguments.skew_limit:
            print(f"FAIL {corner}: skew {insertion - min(every):.1f} ps is over {arguments.skew_limit:.1f} ps")
            failed = True
    if failed:
        return 1
    print(f"pass: clk_core insertion delay within {arguments.limit:.1f} ps at every corner")
    if arguments.skew_limit is not None:
        print(f"pass: clk_core skew within {arguments.skew_limit:.1f} ps at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
