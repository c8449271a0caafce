#!/usr/bin/env python3
"""Print the register banks that keep their multiplexers in synthesis with inferred clock
gates: those of the per-bank estimate that load through an enable, are wide enough to be
gated, and whose saving is not above zero, as name patterns for the synthesis script."""

import argparse
import csv
import sys


def pattern(bank):
    # A single-character wildcard stands for each bracket and for the separator, which the
    # synthesis writes as '.' in a flat unit and '/' inside a unit built apart.
    return "".join("?" if character in "[]." else character for character in bank) + "?*"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("banks", help="per-bank estimate (tab-separated, from scripts/power_breakdown.py)")
    parser.add_argument("--min-bits", type=int, required=True, help="smallest bank that synthesis gates")
    parser.add_argument("--bank", action="append", default=[], help="a further bank that keeps its multiplexers")
    args = parser.parse_args()

    with open(args.banks) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    reader = csv.DictReader(rows, delimiter="\t")
    needed = {"bank", "bits", "enable", "saving"}
    if reader.fieldnames is None or not needed <= set(reader.fieldnames):
        print(f"gate_exceptions: {args.banks} lacks the columns {sorted(needed)}", file=sys.stderr)
        return 1
    banks = []
    for row in reader:
        if row["enable"] == "True" and int(row["bits"]) >= args.min_bits and float(row["saving"]) <= 0:
            banks.append(row["bank"])
    if not banks:
        print(f"gate_exceptions: no bank of {args.banks} is a loss", file=sys.stderr)
        return 1
    print(" ".join(pattern(bank) for bank in sorted(banks) + args.bank))
    return 0


if __name__ == "__main__":
    sys.exit(main())
