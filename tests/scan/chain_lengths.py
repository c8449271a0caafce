#!/usr/bin/env python3
"""Read the flow's scan chain report and print the shift bench's plusargs."""

import argparse
import re
import sys

CHAINS = 9
CLOCKS = ["clk_core"] * 8 + ["clk_reg"]
SUMMARY = re.compile(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)$")
SECTION = re.compile(r"^# chain (\d+), scan_in\[(\d+)\] to scan_out\[(\d+)\]$")


def read_report(path):
    summary = {}
    members = {}
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = SUMMARY.match(line)
            if match and section is None:
                index = int(match.group(1))
                if index in summary:
                    raise ValueError(f"line {number}: chain {index} listed twice")
                summary[index] = (match.group(2), int(match.group(3)))
                continue
            match = SECTION.match(line)
            if match:
                section = int(match.group(1))
                if int(match.group(2)) != section or int(match.group(3)) != section:
                    raise ValueError(f"line {number}: chain {section} does not run between its own ports")
                if section in members:
                    raise ValueError(f"line {number}: chain {section} listed twice")
                members[section] = []
                continue
            if line.startswith("#"):
                if section is None and number == 1:
                    continue
                raise ValueError(f"line {number}: unexpected comment: {line}")
            if section is None or " " in line:
                raise ValueError(f"line {number}: unparsed: {line}")
            members[section].append(line)
    return summary, members


def check(summary, members):
    if sorted(summary) != list(range(CHAINS)):
        raise ValueError(f"summary lists chains {sorted(summary)}, expected 0 to {CHAINS - 1}")
    if sorted(members) != list(range(CHAINS)):
        raise ValueError(f"flop lists cover chains {sorted(members)}, expected 0 to {CHAINS - 1}")
    for index in range(CHAINS):
        clock, length = summary[index]
        if clock != CLOCKS[index]:
            raise ValueError(f"chain {index} is on {clock}, expected {CLOCKS[index]}")
        if length < 1 or length != len(members[index]):
            raise ValueError(f"chain {index}: length {length} but {len(members[index])} flops listed")
    seen = {}
    for index in range(CHAINS):
        for name in members[index]:
            if name in seen:
                raise ValueError(f"{name} is in chains {seen[name]} and {index}")
            seen[name] = index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--margin", type=int, default=32, help="pattern bits beyond the longest chain")
    args = parser.parse_args()
    try:
        summary, members = read_report(args.report)
        check(summary, members)
    except (OSError, ValueError) as error:
        print(f"chain report: {error}", file=sys.stderr)
        return 1
    words = [f"+chain_length_{index}={summary[index][1]}" for index in range(CHAINS)]
    words.append(f"+margin={args.margin}")
    print(" ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
