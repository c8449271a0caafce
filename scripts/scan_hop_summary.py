#!/usr/bin/env python3
"""Figures of the scan hops from the tables that scan_hop_report.tcl writes (hops_*.csv in FOLDER) and the chain report."""

import collections
import csv
import statistics
import sys

FOLDER = sys.argv[1] if len(sys.argv) > 2 else sys.exit("usage: scan_hop_summary.py FOLDER CHAIN_REPORT")
CHAINS = sys.argv[2]
HOLD_LIST = f"{FOLDER}/hold_list.txt"
MARGIN = 5.0  # the layout flow's hold slack margin
CTS_LAST = 6549  # the repair after the tree inserted 1418 hold cells, hold5131 to hold6548


def read(name):
    with open(f"{FOLDER}/{name}") as stream:
        rows = list(csv.DictReader(stream))
    for row in rows:
        for key in ("launch_unshared_ps", "capture_unshared_ps", "hop_um", "hold_cell_delay_ps", "hold_slack_ps",
                    "slack_without_hold_cells_ps", "crpr_ps", "launch_ck_to_si_ps"):
            row[key] = float(row[key])
        row["hold_cells"] = int(row["hold_cells"])
        row["other_cells"] = int(row["other_cells"])
        row["same"] = row["branch_point"] == "same leaf"
        row["names"] = row.get("hold_cell_names", "").split()
        # 5% early on the launch side and 5% late on the capture side of the unshared clock path
        row["derate_cost"] = 0.05 * row["launch_unshared_ps"] / 0.95 + 0.05 * row["capture_unshared_ps"] / 1.05
        row["nominal_skew"] = row["capture_unshared_ps"] / 1.05 - row["launch_unshared_ps"] / 0.95
        data = row["launch_ck_to_si_ps"] - row["hold_cell_delay_ps"]
        row["data_derate_cost"] = 0.05 * data / 0.95
    return {row["capture_flop"]: row for row in rows}


def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    def at(fraction):
        return values[min(len(values) - 1, int(fraction * len(values)))]
    return (f"n {len(values)}, min {values[0]:.1f}, p10 {at(0.10):.1f}, median {statistics.median(values):.1f}, "
            f"p90 {at(0.90):.1f}, max {values[-1]:.1f}")


def histogram(values, edges):
    counts = collections.Counter()
    for value in values:
        for low, high in zip(edges, edges[1:]):
            if low <= value < high:
                counts[(low, high)] += 1
                break
    return ", ".join(f"[{low:g},{high:g}) {counts[(low, high)]}" for low, high in zip(edges, edges[1:]))


def main():
    out = []
    say = out.append
    ff, ss = read("hops_ff.csv"), read("hops_ss.csv")
    ff_shift, ss_shift = read("hops_ff_shift.csv"), read("hops_ss_shift.csv")
    corners = {"FF": ff, "SS": ss}
    hops = set(ff)
    if set(ss) != hops:
        say("WARNING: the FF and SS tables do not name the same hops")
    for capture in hops:
        for key in ("launch_flop", "launch_leaf", "capture_leaf", "branch_point", "hold_cells"):
            if ff[capture][key] != ss[capture][key]:
                say(f"WARNING: {capture} differs between FF and SS in {key}")
    held = {capture for capture in hops if ff[capture]["hold_cells"] > 0}
    plain = hops - held

    hold_list = [line.rstrip("\n").split("\t") for line in open(HOLD_LIST)]
    scan_class = sum(1 for fields in hold_list if fields[0] == "scan hops")
    on_hops = sum(ff[capture]["hold_cells"] for capture in hops)

    say("Hops")
    say(f"  scan hops (SI of an SDFH flop fed by another flop's QN): {len(hops)}")
    say(f"  hops with hold cells: {len(held)} ({100 * len(held) / len(hops):.1f}%), "
        f"{on_hops} hold cells on them (the hold cell list classes {scan_class} as scan hops)")
    per_hop = collections.Counter(ff[capture]["hold_cells"] for capture in held)
    say("  hold cells per hop: " + ", ".join(f"{count} cells {hops_}" for count, hops_ in sorted(per_hop.items())))
    classes = {fields[2]: fields[0] for fields in hold_list}
    names = [name for capture in hops for name in ff[capture]["names"]]
    by_class = collections.Counter(classes.get(name, "not listed") for name in names)
    say(f"  distinct hold cells on hops {len(set(names))}; by the list's class: "
        + ", ".join(f"{k} {v}" for k, v in sorted(by_class.items())))
    def stage(name):
        if name.startswith("hold") and name[4:].isdigit():
            return "after the tree (hold5131 to hold6548)" if int(name[4:]) < CTS_LAST else "at global route (hold6550 on)"
        return "other name"
    by_stage = collections.Counter(stage(name) for name in names)
    say("  by the repair that added them (name order): " + ", ".join(f"{k} {v}" for k, v in sorted(by_stage.items())))
    same_all = sum(ff[capture]["same"] for capture in hops)
    same_held = sum(ff[capture]["same"] for capture in held)
    say(f"  all hops: same leaf {same_all}, different leaf {len(hops) - same_all}")
    say(f"  hops with hold cells: same leaf {same_held}, different leaf {len(held) - same_held}")
    cells_same = sum(ff[capture]["hold_cells"] for capture in held if ff[capture]["same"])
    say(f"  hold cells on same-leaf hops {cells_same}, on different-leaf hops {on_hops - cells_same}")
    held_rate_diff = (len(held) - same_held) / max(1, len(hops) - same_all)
    held_rate_same = same_held / max(1, same_all)
    say(f"  share of hops that got hold cells: same leaf {100 * held_rate_same:.1f}%, "
        f"different leaf {100 * held_rate_diff:.1f}%")
    branches = collections.Counter(ff[capture]["branch_point"] for capture in held if not ff[capture]["same"])
    say("  most common branch points of different-leaf hops with hold cells: "
        + ", ".join(f"{name} {count}" for name, count in branches.most_common(6)))

    for corner, table in corners.items():
        say("")
        say(f"Corner {corner}")
        for label, group in (("with hold cells", held), ("without hold cells", plain)):
            for subset, name in ((group, "all"), ({c for c in group if table[c]["same"]}, "same leaf"),
                                 ({c for c in group if not table[c]["same"]}, "different leaf")):
                if not subset:
                    continue
                say(f"  {label}, {name}:")
                say("    unshared clock path, launch (early, ps): " + spread([table[c]["launch_unshared_ps"] for c in subset]))
                say("    unshared clock path, capture (late, ps): " + spread([table[c]["capture_unshared_ps"] for c in subset]))
                say("    nominal skew of the unshared part, capture minus launch (ps): "
                    + spread([table[c]["nominal_skew"] for c in subset]))
                say("    derate cost on the unshared clock path (ps): " + spread([table[c]["derate_cost"] for c in subset]))
                say("    derate cost on the data path, hold cells left out (ps): "
                    + spread([table[c]["data_derate_cost"] for c in subset]))
                say("    CRPR credit (ps): " + spread([table[c]["crpr_ps"] for c in subset]))
                say("    hold slack as routed (ps): " + spread([table[c]["hold_slack_ps"] for c in subset]))
                say("    slack without hold cells (ps): " + spread([table[c]["slack_without_hold_cells_ps"] for c in subset]))
                if label == "with hold cells":
                    say("    summed hold cell delay (ps): " + spread([table[c]["hold_cell_delay_ps"] for c in subset]))
        edges = [-1000, -40, -30, -20, -15, -10, -5, 0, 5, 10, 15, 20, 30, 1000]
        say("  slack without hold cells, hops with hold cells: "
            + histogram([table[c]["slack_without_hold_cells_ps"] for c in held], edges))
        say("  slack without hold cells, hops without hold cells: "
            + histogram([table[c]["slack_without_hold_cells_ps"] for c in plain], edges))
        say(f"  worst routed hold slack over all hops: {min(table[c]['hold_slack_ps'] for c in hops):.2f} ps")

    # Where the need came from
    say("")
    say("Which corner each hop with hold cells needed them at (slack without hold cells)")
    for threshold, name in ((0.0, "below 0 ps"), (MARGIN, f"below the flow's {MARGIN:g} ps margin")):
        kinds = collections.Counter()
        for capture in held:
            low = tuple(corner for corner, table in corners.items()
                        if table[capture]["slack_without_hold_cells_ps"] < threshold)
            kinds["+".join(low) if low else "neither"] += 1
        say(f"  {name}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for label, test in (("cells only from the repair after the tree", lambda n: all(x.startswith("hold") and int(x[4:]) < CTS_LAST for x in n)),
                        ("cells only from the repair at global route", lambda n: all(x.startswith("hold") and int(x[4:]) > CTS_LAST for x in n))):
        group = [c for c in held if ff[c]["names"] and test(ff[c]["names"])]
        if not group:
            continue
        low = sum(1 for c in group if min(t[c]["slack_without_hold_cells_ps"] for t in corners.values()) < MARGIN)
        say(f"  hops with {label}: {len(group)}, below the margin without them at a corner {low}; "
            f"FF slack without hold cells {spread([ff[c]['slack_without_hold_cells_ps'] for c in group])}")
    worse = collections.Counter(min(corners, key=lambda corner: corners[corner][capture]["slack_without_hold_cells_ps"])
                                for capture in held)
    say("  corner with the lower slack without hold cells: " + ", ".join(f"{k} {v}" for k, v in sorted(worse.items())))
    say("  hops without hold cells that are below the margin at a corner: "
        + ", ".join(f"{corner} {sum(1 for c in plain if table[c]['slack_without_hold_cells_ps'] < MARGIN)}"
                    for corner, table in corners.items()))

    say("")
    say("Functional (scan enable free) against shift mode, same hops")
    for corner, func, shift in (("FF", ff, ff_shift), ("SS", ss, ss_shift)):
        both = hops & set(shift)
        differences = [abs(func[c]["hold_slack_ps"] - shift[c]["hold_slack_ps"]) for c in both]
        missing = hops - set(shift)
        say(f"  {corner}: {len(both)} hops timed in both modes, largest difference in hold slack "
            f"{max(differences):.3f} ps, hops that differ by over 0.01 ps {sum(d > 0.01 for d in differences)}")
        say(f"  {corner}: {len(missing)} hops have no hold path in shift mode, {sum(c in held for c in missing)} "
            f"of them with hold cells")

    # Derate against the deficit
    say("")
    say("The derate on the unshared clock path against the hold deficit, hops with hold cells")
    for corner, table in corners.items():
        for threshold, name in ((0.0, "0 ps"), (MARGIN, f"{MARGIN:g} ps margin")):
            short = [c for c in held if table[c]["slack_without_hold_cells_ps"] < threshold]
            if not short:
                say(f"  {corner}, against {name}: no hop is short")
                continue
            covered = [c for c in short
                       if table[c]["slack_without_hold_cells_ps"] + table[c]["derate_cost"] >= threshold]
            covered_all = [c for c in short
                           if table[c]["slack_without_hold_cells_ps"] + table[c]["derate_cost"]
                           + table[c]["data_derate_cost"] >= threshold]
            deficits = [threshold - table[c]["slack_without_hold_cells_ps"] for c in short]
            costs = [table[c]["derate_cost"] for c in short]
            say(f"  {corner}, against {name}: {len(short)} hops short; deficit {spread(deficits)}")
            say(f"    clock derate cost on these hops: {spread(costs)}")
            by_skew = [c for c in short
                       if table[c]["slack_without_hold_cells_ps"] + max(0.0, table[c]["nominal_skew"]) >= threshold]
            say(f"    deficit covered by the clock derate alone: {len(covered)} of {len(short)}; "
                f"by clock and data path derate: {len(covered_all)} of {len(short)}; "
                f"by the nominal skew of the unshared part alone: {len(by_skew)} of {len(short)}")
            ratio = [table[c]["derate_cost"] / (threshold - table[c]["slack_without_hold_cells_ps"]) for c in short]
            say(f"    clock derate cost as a share of the deficit: {spread([100 * r for r in ratio])} (%)")

    # Hop lengths
    say("")
    say("Hop length, launch to capture, Manhattan (um)")
    for label, group in (("with hold cells", held), ("without hold cells", plain)):
        say(f"  {label}: " + spread([ff[c]["hop_um"] for c in group]))
    say("  same-leaf hops: " + spread([ff[c]["hop_um"] for c in hops if ff[c]["same"]]))
    say("  different-leaf hops: " + spread([ff[c]["hop_um"] for c in hops if not ff[c]["same"]]))
    for low, high in ((0, 2), (2, 5), (5, 10), (10, 20), (20, 1e9)):
        group = [c for c in hops if low <= ff[c]["hop_um"] < high]
        if group:
            share = sum(c in held for c in group) / len(group)
            say(f"  hops of {low:g} to {high:g} um: {len(group)}, with hold cells {100 * share:.1f}%")

    # Chains grouped by leaf
    say("")
    say("Chains grouped by leaf driver")
    leaf = {}
    for row in ff.values():
        leaf[row["capture_flop"]] = row["capture_leaf"]
        leaf[row["launch_flop"]] = row["launch_leaf"]
    chains = collections.defaultdict(list)
    index = None
    for line in open(CHAINS):
        line = line.strip()
        if line.startswith("# chain"):
            index = int(line.split()[2].rstrip(","))
        elif line and not line.startswith("#") and not line.startswith("chain") and index is not None:
            chains[index].append(line.replace("\\", ""))
    mismatched = 0
    total_changes = total_minimum = 0
    for index in sorted(chains):
        flops = chains[index]
        for launch, capture in zip(flops, flops[1:]):
            if capture in ff and ff[capture]["launch_flop"] != launch:
                mismatched += 1
        leaves = [leaf.get(flop) for flop in flops]
        known = [name for name in leaves if name]
        changes = sum(1 for a, b in zip(known, known[1:]) if a != b)
        minimum = len(set(known)) - 1
        total_changes += changes
        total_minimum += minimum
        cells = sum(ff[c]["hold_cells"] for c in flops if c in ff)
        say(f"  chain {index}: {len(flops)} flops, {len(set(known))} leaves, {changes} leaf changes now, "
            f"{minimum} when grouped by leaf; {cells} hold cells")
    say(f"  consecutive pairs of the chain report that the layout does not join: {mismatched}")
    different = [c for c in hops if not ff[c]["same"]]
    cells_per_different = sum(ff[c]["hold_cells"] for c in different) / max(1, len(different))
    cells_per_same = sum(ff[c]["hold_cells"] for c in hops if ff[c]["same"]) / max(1, same_all)
    estimate = total_minimum * cells_per_different + (len(hops) - total_minimum) * cells_per_same
    say(f"  leaf changes now {total_changes}, grouped by leaf {total_minimum}")
    say(f"  hold cells per different-leaf hop now {cells_per_different:.3f}, per same-leaf hop {cells_per_same:.4f}")
    say(f"  estimate after grouping: about {estimate:.0f} hold cells on the hops, against {on_hops} now "
        f"(about {on_hops - estimate:.0f} fewer)")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
