#!/usr/bin/env python3
"""Reduce the memory input tables of scripts/memory_hold_report.tcl to figures by memory, pin group and cause."""

import argparse
import collections
import csv
import math
import re
import statistics
import sys

MARGIN = 5.0  # the layout flow's hold slack margin
EARLY, LATE = 0.95, 1.05  # the constraints' derates on standard cells and wires
NUMBERS = ("branch_level", "launch_level", "macro_level", "launch_clock_ps", "macro_clock_ps", "launch_unshared_ps",
           "macro_unshared_ps", "crpr_ps", "hold_library_ps", "uncertainty_ps", "data_delay_ps", "hold_cells",
           "hold_cell_delay_ps", "slack_ps", "slack_without_hold_cells_ps", "distance_um", "launch_x_um",
           "launch_y_um", "fanin_hold_cells")
GROUPS = ("address", "write enable", "data", "chip enable")


def memory_name(macro):
    name = macro.replace(".u_macro", "")
    for prefix in ("u_back.u_chan.g_memory", "u_back.u_writer.", "u_ifft.u_reorder.g_bank", "u_ifft.", "u_regs."):
        if name.startswith(prefix):
            short = {"u_back.u_chan.g_memory": "chan", "u_ifft.u_reorder.g_bank": "reorder"}.get(prefix, "")
            name = short + name[len(prefix):]
    name = re.sub(r"\.g_rf_\d+", "", name)
    return name.replace(".u_ram", "").replace(".u_line", "").replace("u_", "")


def read_table(path, classes):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"FAIL no rows in {path}")
    for row in rows:
        for key in NUMBERS:
            row[key] = float(row[key])
        row["memory"] = memory_name(row["macro"])
        row["fanin"] = row["fanin_hold_cell_names"].split()
        unknown = [name for name in row["fanin"] if name not in classes]
        if unknown:
            sys.exit(f"FAIL {row['macro']}/{row['pin']}: hold cell {unknown[0]} is not in the hold cell list")
        # Nominal parts of the shortfall, from the derated times of the report
        launch = row["launch_unshared_ps"] / EARLY
        capture = row["macro_unshared_ps"] / LATE
        data = (row["data_delay_ps"] - row["hold_cell_delay_ps"]) / EARLY
        row["data_nominal"] = data
        row["requirement"] = row["hold_library_ps"] + row["uncertainty_ps"] + MARGIN - data + (data - data * EARLY)
        row["skew"] = capture - launch
        row["derate"] = (LATE - 1) * capture + (1 - EARLY) * launch
        row["shortfall"] = MARGIN - row["slack_without_hold_cells_ps"]
    return rows


def read_classes(path):
    classes = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3:
                classes[fields[2]] = fields[0]
    if not classes:
        sys.exit(f"FAIL no hold cells in {path}")
    return classes


def owners(rows):
    """Each hold cell on a memory input, given to the pin that needs it most."""
    owner = {}
    for row in rows:
        for name in row["fanin"]:
            if name not in owner or row["shortfall"] > owner[name]["shortfall"]:
                owner[name] = row
    return owner


def median(values):
    values = list(values)
    return statistics.median(values) if values else float("nan")


def cells_after(rows, owner, shift):
    """Hold cells left if every memory clock came `shift` ps earlier (nominal), one cell per HB delay."""
    per_pin = collections.Counter(id(row) for row in owner.values())
    left = 0
    for row in rows:
        cells = per_pin[id(row)]
        if not cells:
            continue
        need = row["shortfall"] - shift * LATE
        if row["shortfall"] <= 0:
            left += cells  # added for another reason, such as the estimated wires of the repair
            continue
        delay = row["hold_cell_delay_ps"] / row["hold_cells"] if row["hold_cells"] else 30.0
        left += min(cells, max(0, math.ceil(need / delay)))
    return left


def causes(rows, owner, listed_only, classes):
    """Hold cells shared out over requirement, skew and derate by their positive part in each owner's shortfall."""
    share = collections.Counter()
    covered = collections.Counter()
    for name, row in owner.items():
        if listed_only and classes[name] != "memory inputs":
            continue
        if row["shortfall"] <= 0:
            share["not short as routed"] += 1
            continue
        parts = {"requirement": row["requirement"], "skew": row["skew"], "derate": row["derate"]}
        positive = {key: max(0.0, value) for key, value in parts.items()}
        total = sum(positive.values())
        for key, value in positive.items():
            share[key] += value / total
    for row in rows:
        if row["shortfall"] <= 0 or not row["fanin"]:
            continue
        without_skew = row["shortfall"] - max(0.0, row["skew"])
        without_derate = row["shortfall"] - row["derate"]
        without_both = without_skew - row["derate"]
        if without_skew <= 0 and without_derate <= 0:
            covered["either skew or derate alone covers"] += 1
        elif without_skew <= 0:
            covered["skew alone covers"] += 1
        elif without_derate <= 0:
            covered["derate alone covers"] += 1
        elif without_both <= 0:
            covered["skew and derate together cover"] += 1
        else:
            covered["short even without skew and derate"] += 1
    return share, covered


def release(label, ff_path, ss_path, list_path, out):
    say = out.append
    classes = read_classes(list_path)
    rows = read_table(ff_path, classes)
    ss = {(row["macro"], row["pin"]): row for row in read_table(ss_path, classes)} if ss_path != "-" else {}
    owner = owners(rows)
    listed = {name for name, kind in classes.items() if kind == "memory inputs"}
    found = set(owner)
    say(f"{label}")
    say(f"  memory inputs timed {len(rows)}, with hold cells ahead {sum(1 for row in rows if row['fanin'])}")
    say(f"  hold cells of the class 'memory inputs' {len(listed)}, found ahead of a memory input {len(listed & found)}")
    other = collections.Counter(classes[name] for name in found - listed)
    say("  further hold cells ahead of memory inputs, by class: "
        + (", ".join(f"{kind} {count}" for kind, count in sorted(other.items())) or "none")
        + f"; all hold cells ahead of memory inputs {len(found)}")
    if ss:
        short_ss = sum(1 for key, row in ss.items() if row["slack_without_hold_cells_ps"] < MARGIN)
        say(f"  short of the {MARGIN:g} ps margin without their cells: FF {sum(row['shortfall'] > 0 for row in rows)}, "
            f"SS {short_ss}")

    # By memory and pin group
    say("")
    say(f"  {'memory':<14}{'group':<14}{'pins':>5}{'short':>6}{'cells':>6}{'all':>5}{'launch':>8}{'memory':>8}"
        f"{'branch':>7}{'levels':>7}{'data':>7}{'slack':>7}{'(a)':>6}{'(b)':>6}{'(c)':>6}{'um':>5}")
    by_group = collections.defaultdict(list)
    for row in rows:
        by_group[(row["memory"], row["group"])].append(row)
    for (memory, group), group_rows in sorted(by_group.items(), key=lambda item: (item[0][0], GROUPS.index(item[0][1]) if item[0][1] in GROUPS else 9)):
        cells = sum(1 for name, row in owner.items() if row in group_rows and name in listed)
        cells_all = sum(1 for row in owner.values() if row in group_rows)
        short = [row for row in group_rows if row["shortfall"] > 0]
        basis = short or group_rows
        say(f"  {memory:<14}{group:<14}{len(group_rows):>5}{len(short):>6}{cells:>6}{cells_all:>5}"
            f"{median(r['launch_clock_ps'] for r in group_rows):>8.1f}{median(r['macro_clock_ps'] for r in group_rows):>8.1f}"
            f"{median(r['branch_level'] for r in group_rows):>7.0f}"
            f"{median(r['launch_level'] for r in group_rows):>4.0f}/{median(r['macro_level'] for r in group_rows):<2.0f}"
            f"{median(r['data_nominal'] for r in group_rows):>7.1f}{min(r['slack_without_hold_cells_ps'] for r in group_rows):>7.1f}"
            f"{median(r['requirement'] - MARGIN for r in basis):>6.1f}{median(r['skew'] for r in basis):>6.1f}"
            f"{median(r['derate'] for r in basis):>6.1f}{median(r['distance_um'] for r in group_rows):>5.0f}")
    say("  (launch and memory: clock arrival at the launching flop, early, and at the memory clock pin, late, ps;")
    say("   branch: tree level where the two clock paths part; levels: cells above the flop and above the memory pin;")
    say("   data: nominal data path without hold cells; slack: least slack without hold cells; (a) hold requirement")
    say("   and uncertainty less the data path, data derate included; (b) nominal skew, memory later than flop;")
    say("   (c) derate on the unshared clock path; (a) to (c) are medians over the pins short of the margin)")

    # Causes
    for listed_only, text in ((True, "class 'memory inputs'"), (False, "all ahead of memory inputs")):
        share, covered = causes(rows, owner, listed_only, classes)
        total = sum(share.values())
        say("")
        say(f"  hold cells by cause ({text}, {total:.0f}), shared by each part of the owner pin's shortfall "
            f"against {MARGIN:g} ps:")
        for key in ("requirement", "skew", "derate", "not short as routed"):
            say(f"    {key:<24}{share[key]:>7.0f}")
    say("  pins with hold cells, short of the margin without them:")
    for key in ("short even without skew and derate", "skew and derate together cover", "skew alone covers",
                "derate alone covers", "either skew or derate alone covers"):
        say(f"    {key:<40}{covered[key]:>5}")

    # Memory clocks earlier
    say("")
    say("  estimate, memory clocks earlier by (nominal ps): "
        + ", ".join(f"{shift} ps {cells_after(rows, owner, shift)}" for shift in (0, 5, 10, 15, 20, 25, 30))
        + " hold cells ahead of memory inputs")

    unit_cells = collections.defaultdict(lambda: [0, 0])
    for name, row in owner.items():
        unit_cells[unit_of(row["memory"])][1] += 1
        if name in listed:
            unit_cells[unit_of(row["memory"])][0] += 1
    medians = {}
    for unit in {unit_of(row["memory"]) for row in rows}:
        short = [row for row in rows if unit_of(row["memory"]) == unit and row["shortfall"] > 0]
        medians[unit] = tuple(median(row[key] for row in short) for key in ("data_nominal", "skew", "derate", "distance_um"))
    return {unit: tuple(value) for unit, value in unit_cells.items()}, medians


def unit_of(memory):
    return {"chan": "channel store", "reorder": "reorder pair"}.get(re.sub(r"\[\d+\]$", "", memory), memory)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs=4, action="append", required=True,
                        metavar=("LABEL", "FF_CSV", "SS_CSV", "HOLD_LIST"),
                        help="one layout: its label, the tables at FF and SS (- for none), and its hold cell list")
    args = parser.parse_args()
    out = []
    totals = []
    for label, ff_path, ss_path, list_path in args.release:
        totals.append((label, *release(label, ff_path, ss_path, list_path, out)))
        out.append("")
    if len(totals) > 1:
        # Memories that share hold cells, such as the channel store's eight, are taken as one unit.
        units = sorted(set().union(*(set(unit_cells) for _, unit_cells, _ in totals)))
        out.append("Hold cells by unit (class 'memory inputs' / all ahead of memory inputs), and medians over the")
        out.append("inputs short of the margin: nominal data path, skew (b), derate (c), launching flop to pin (ps, um)")
        out.append(f"  {'unit':<16}" + "".join(f"{label:>34}" for label, _, _ in totals))
        for unit in units + ["total"]:
            cells = []
            for _, unit_cells, medians in totals:
                if unit == "total":
                    listed = sum(value[0] for value in unit_cells.values())
                    every = sum(value[1] for value in unit_cells.values())
                    cells.append(f"{listed:>4} / {every:<4}{'':>24}")
                    continue
                listed, every = unit_cells.get(unit, (0, 0))
                data, skew, derate, distance = medians.get(unit, (math.nan,) * 4)
                cells.append(f"{listed:>4} / {every:<4}{data:6.1f}{skew:6.1f}{derate:6.1f}{distance:6.0f}")
            out.append(f"  {unit:<16}" + "".join(f"{cell:>34}" for cell in cells))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
