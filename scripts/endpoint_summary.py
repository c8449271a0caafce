#!/usr/bin/env python3
"""Setup slack of a layout by endpoint: a histogram, the failing endpoints by unit and by cause,
and the worst path of each cause, from the lists of scripts/endpoint_slack.tcl."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

CAUSES = ["port budget", "clock-gate enable", "memory clock-to-output", "clock skew",
          "wire and placement", "logic depth"]


def unit_of(pin):
    """The unit of a pin: its instance path without the register's own name, arrays folded."""
    if "/" not in pin and "." not in pin:
        return "(ports)"
    instance = pin.rsplit("/", 1)[0]
    parts = re.split(r"[./]", instance)
    kept = [part for part in parts[:-1] if part.startswith(("u_", "g_"))]
    name = ".".join(kept[:3]) if kept else "(top)"
    return re.sub(r"\[\d+\]", "[*]", name)


def is_port(name):
    return "/" not in name


def classify(check, below):
    """The cause of one path under the bound, taken in the order of CAUSES: the first that
    alone would lift it to the bound."""
    source = check["source_path"]
    start_cell = source[0]["cell"]
    end_cell = source[-1]["cell"]
    slack = check["slack"] * 1e12
    if is_port(check["startpoint"]) or is_port(check["endpoint"]):
        return "port budget", {}
    if end_cell.startswith("ICG"):
        return "clock-gate enable", {}
    if start_cell.startswith("fake"):
        return "memory clock-to-output", {}
    launch = check["source_clock_path"][-1]["arrival"] * 1e12 if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] * 1e12 if check.get("target_clock_path") else 0.0
    # Skew without the on-chip variation's derates (late 1.05 on the launch, early 0.95 on
    # the capture), which every path carries and no tree can remove
    skew = launch / 1.05 - capture / 0.95
    if skew > 0 and slack + skew >= below:
        return "clock skew", {"skew": skew}
    wire = 0.0
    length = 0.0
    for before, after in zip(source, source[1:]):
        if before["instance"] != after["instance"]:
            wire += (after["arrival"] - before["arrival"]) * 1e12
            if before.get("x") is not None and after.get("x") is not None:
                length += (abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])) * 1e6
    data = (source[-1]["arrival"] - source[0]["arrival"]) * 1e12
    # A path whose wires alone take more than its miss and a quarter of its time was spread
    # by placement; the rest misses on the logic between its registers.
    if wire > below - slack and wire > 0.25 * data:
        return "wire and placement", {"wire": wire, "length": length}
    return "logic depth", {"wire": wire, "length": length}


def describe(check):
    source = check["source_path"]
    cells = len({point["instance"] for point in source[1:-1] if point["instance"]})
    data = (source[-1]["arrival"] - source[0]["arrival"]) * 1e12
    launch = check["source_clock_path"][-1]["arrival"] * 1e12 if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] * 1e12 if check.get("target_clock_path") else 0.0
    wire = 0.0
    length = 0.0
    for before, after in zip(source, source[1:]):
        if before["instance"] != after["instance"]:
            wire += (after["arrival"] - before["arrival"]) * 1e12
            if before.get("x") is not None and after.get("x") is not None:
                length += (abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])) * 1e6
    kinds = Counter(point["cell"].rsplit("_", 1)[-1] for point in source[1:-1] if point["instance"])
    return (f"{check['startpoint']} to {check['endpoint']}: slack {check['slack'] * 1e12:.1f} ps, "
            f"data path {data:.1f} ps through {cells} cells ({wire:.1f} ps and {length:.0f} um of wire), "
            f"launch clock {launch:.1f} ps, capture clock {capture:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="endpoint and slack list (ps)")
    parser.add_argument("paths", help="worst path of each endpoint under the bound (json)")
    parser.add_argument("--group", default="clk_core", help="path group to classify")
    parser.add_argument("--bin", type=float, default=20.0, help="histogram bin, ps")
    parser.add_argument("--below", type=float, default=0.0, help="class the endpoints under this slack, ps")
    args = parser.parse_args()

    slacks = {}
    for number, line in enumerate(open(args.endpoints), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            sys.exit(f"endpoint_summary: {args.endpoints}:{number}: cannot read '{line.strip()}'")
        pin, slack = fields[0], float(fields[1])
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit("endpoint_summary: no endpoints")
    checks = json.load(open(args.paths))["checks"]

    # Headline
    failing = {pin: slack for pin, slack in slacks.items() if slack < 0}
    print(f"endpoints {len(slacks)}, failing {len(failing)}, worst {min(slacks.values()):.1f} ps, "
          f"total {sum(failing.values()):.1f} ps")

    # Histogram
    print()
    print("Endpoint setup slack (ps)")
    low = args.bin * (min(slacks.values()) // args.bin)
    bins = Counter()
    for slack in slacks.values():
        bins[min(int((slack - low) // args.bin), int((200 - low) // args.bin))] += 1
    for index in sorted(bins):
        start = low + index * args.bin
        label = f"{start:7.0f} to {start + args.bin:4.0f}" if start < 200 else f"{start:7.0f} and over"
        print(f"{label}  {bins[index]:6d}  {'#' * min(60, (bins[index] + 49) // 50)}")

    # Endpoints under the bound by unit and cause
    table = defaultdict(Counter)
    worst = {}
    for check in checks:
        if check["path_group"] != args.group or check["slack"] * 1e12 >= args.below:
            continue
        cause, _ = classify(check, args.below)
        table[unit_of(check["endpoint"])][cause] += 1
        if cause not in worst or check["slack"] < worst[cause]["slack"]:
            worst[cause] = check
    print()
    print(f"Endpoints of {args.group} under {args.below:.0f} ps by unit and cause")
    header = ["unit"] + CAUSES + ["all"]
    print("\t".join(header))
    totals = Counter()
    for unit in sorted(table, key=lambda name: -sum(table[name].values())):
        counts = table[unit]
        totals.update(counts)
        print("\t".join([unit] + [str(counts[cause]) for cause in CAUSES] + [str(sum(counts.values()))]))
    print("\t".join(["all"] + [str(totals[cause]) for cause in CAUSES] + [str(sum(totals.values()))]))

    print()
    print("Worst path of each cause")
    for cause in CAUSES:
        if cause in worst:
            print(f"{cause}: {describe(worst[cause])}")


if __name__ == "__main__":
    main()
