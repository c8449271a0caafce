#!/usr/bin/env python3
"""Sign-off's workload power of a layout by class and unit, register activity and clock tree."""

import argparse
import collections
import glob
import gzip
import json
import math
import os
import re
import statistics
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_cells import read_netlist  # noqa: E402

# Units by instance prefix, first match wins
UNITS = [
    ("input", ("u_input.",)),
    ("IFFT reorder", ("u_ifft.u_reorder.",)),
    ("IFFT", ("u_ifft.",)),
    ("window engines", ("u_back.g_engine",)),
    ("tap power", ("u_back.u_power.",)),
    ("window fetch", ("u_back.u_fetch.",)),
    ("scheduler", ("u_back.u_sched.",)),
    ("result writer", ("u_back.u_writer.",)),
    ("result sender", ("u_back.u_sender.",)),
    ("channel store", ("u_back.u_chan.",)),
    ("back end, other", ("u_back.",)),
    ("register block", ("u_regs.", "u_frontend.")),
    ("resets", ("u_rst_core.", "u_rst_reg.")),
]
CLOCK_UNIT = "clock tree"
TOP_UNIT = "top level"
PHYSICAL_UNIT = "physical cells"
UNIT_ORDER = [unit for unit, _ in UNITS] + [CLOCK_UNIT, TOP_UNIT, PHYSICAL_UNIT]

CLASSES = [
    ("macro", "macros, Liberty"),
    ("estimate", "macros, specification's estimate"),
    ("register_internal", "registers, internal (clock pin)"),
    ("register_switching", "registers, switching"),
    ("clock_tree", "clock tree buffers"),
    ("gate", "clock gates"),
    ("logic", "logic"),
    ("hold", "hold cells"),
    ("leakage", "leakage, all cells"),
]
SHORT = {"macro": "macro", "estimate": "estimate", "register_internal": "reg int",
         "register_switching": "reg sw", "clock_tree": "tree", "gate": "gates",
         "logic": "logic", "hold": "hold", "leakage": "leakage"}

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUTS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "rd_out", "H", "L"}
VOTE_FANOUT = 12
MATCH_MW = 0.01
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BIT_INDEX = re.compile(r"\[\d+\]$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")
ENABLED = re.compile(r"\$_(S|AL)?DFF(SR|C)?E_")


class InputError(Exception):
    pass


# Inputs

def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    instances = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path} line {number}: unparsed: {line.strip()[:120]}")
            # Liberty's internal power tables may go below 0 by rounding (a few 1e-16 W).
            if not all(math.isfinite(value) and value >= -1e-12 for value in (internal, switching, leakage, total)):
                raise InputError(f"{path} line {number}: power not a finite figure of at least 0")
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise InputError(f"{path} line {number}: parts do not add up to total_w")
            instances.append((fields[0], fields[1], internal, switching, leakage, total))
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_macro_cells(power_dir):
    cells = set()
    for path in sorted(glob.glob(os.path.join(power_dir, "macro*.lib"))):
        with open(path) as stream:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", stream.read(), re.MULTILINE))
    return cells


def read_macro_estimates(config, seen=()):
    if not os.path.isfile(config):
        raise InputError(f"missing configuration {config}")
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    estimates = settings.get("power", {}).get("macro_mw")
    if estimates is not None:
        return {cell: float(value) for cell, value in estimates.items()}
    includes = settings.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        # Includes are written from the project's top folder, beside or above the configuration.
        for base in ("", os.path.dirname(config), os.path.dirname(os.path.dirname(os.path.abspath(config)))):
            path = os.path.join(base, include)
            if os.path.isfile(path) and os.path.abspath(path) not in seen:
                found = read_macro_estimates(path, seen + (os.path.abspath(path),))
                if found is not None:
                    return found
                break
    return None


def read_power_figure(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path) as stream:
        try:
            report = json.load(stream)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: unparsed: {error}")
    value = report.get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: no figure power_mw")
    return float(value)


def read_clock_ports(power_dir):
    path = os.path.join(power_dir, "mode.sdc")
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path) as stream:
        ports = re.findall(r"^create_clock .*\[get_ports \{?([^}\]\s]+)\}?\]", stream.read(), re.MULTILINE)
    if not ports:
        raise InputError(f"{path}: no create_clock on a port")
    return ports


def read_hold_cells(path):
    if not os.path.isfile(path):
        raise InputError(f"missing hold cell list {path}")
    cells = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise InputError(f"{path} line {number}: unparsed: {line.strip()[:120]}")
            cells.add(fields[2])
    return cells


def read_liberty_caps(power_dir):
    """Input pin capacitance in fF of every cell in the Liberty files that sign-off's power run read."""
    path = os.path.join(power_dir, "power.tcl")
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path) as stream:
        found = re.search(r"^set ::so::libs \[list (.*)\]$", stream.read(), re.MULTILINE)
    if not found:
        raise InputError(f"{path}: no Liberty list")
    caps = {}
    for lib in re.findall(r'"([^"]+)"', found.group(1)):
        lib = os.path.join(power_dir, lib)
        if not os.path.isfile(lib):
            raise InputError(f"missing Liberty file {lib}")
        opener = gzip.open if lib.endswith(".gz") else open
        scale, cell, pin = 1.0, None, None
        with opener(lib, "rt") as stream:
            for line in stream:
                unit = re.match(r"\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", line)
                if unit:
                    scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1000.0}[unit.group(2).lower()]
                    continue
                opened = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if opened:
                    if opened.group(1) == "cell":
                        cell, pin = opened.group(2), None
                    else:
                        pin = opened.group(2)
                    continue
                value = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                if value and cell and pin:
                    caps.setdefault((cell, pin), float(value.group(1)) * scale)
    return caps


def read_activity(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    activity = {}
    depth = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if depth == 0:
                found = ACTIVITY_LINE.match(text)
                if found:
                    try:
                        rate, probability = float(found.group(2)), float(found.group(3))
                    except ValueError:
                        raise InputError(f"{path} line {number}: unparsed: {text[:120]}")
                    activity[found.group(1).replace("\\", "")] = (rate, probability)
                    continue
                if not text.startswith("foreach "):
                    raise InputError(f"{path} line {number}: unparsed: {text[:120]}")
            # The setter loop at the end is Tcl, skipped as a block.
            depth += text.count("{") - text.count("}")
    if depth != 0:
        raise InputError(f"{path}: unbalanced braces at the end")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# Design

class Design:
    def __init__(self, netlist_path, clock_ports):
        if not os.path.isfile(netlist_path):
            raise InputError(f"missing netlist {netlist_path}")
        _, self.cells = read_netlist(netlist_path)
        if not self.cells:
            raise InputError(f"{netlist_path}: no cells")
        self.members = collections.defaultdict(list)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    self.members[net].append((name, pin))
                    if pin in OUTPUTS:
                        self.driver[net] = name
        self.trace_clocks(clock_ports)

    def output_net(self, name, pin):
        nets = self.cells[name][1].get(pin) or []
        return nets[0] if nets else None

    def trace_clocks(self, ports):
        # Forward from each clock port through buffers, inverters and gates
        self.clock_root = {}
        self.tree = {}
        self.level = {}
        self.parent = {}
        for port in ports:
            if port not in self.members:
                raise InputError(f"clock port {port} is on no net of the netlist")
            pending = [(port, 1, port)]
            while pending:
                net, level, parent = pending.pop()
                if net in self.clock_root:
                    continue
                self.clock_root[net] = port
                for name, pin in self.members[net]:
                    master = self.cells[name][0]
                    if pin == "A" and TREE_CELL.match(master):
                        output = "Y"
                    elif pin == "CLK" and GATE.match(master):
                        output = "GCLK"
                    else:
                        continue
                    self.tree[name] = master
                    self.level[name] = level
                    self.parent[name] = parent
                    following = self.output_net(name, output)
                    if following:
                        pending.append((following, level + 1, name))

    def clock_tree_cells(self):
        return {name for name, master in self.tree.items() if not GATE.match(master)}

    def units(self):
        tree = self.clock_tree_cells()
        unit = {}
        for name in self.cells:
            if name in tree:
                unit[name] = CLOCK_UNIT
                continue
            for candidate, prefixes in UNITS:
                if name.startswith(prefixes):
                    unit[name] = candidate
                    break

        # Synthesis left most gates unnamed, so these take the unit of the cells they
        # share small nets with, round by round. Scan and clock nets are left out.
        neighbours = collections.defaultdict(set)
        for net, ends in self.members.items():
            if net in self.clock_root or not 2 <= len(ends) <= VOTE_FANOUT:
                continue
            names = [name for name, pin in ends if pin not in ("SI", "SE") and name not in tree]
            for name in names:
                neighbours[name].update(names)
        while True:
            found = {}
            for name in self.cells:
                if name in unit:
                    continue
                votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
                if votes:
                    found[name] = min(votes, key=lambda candidate: (-votes[candidate], candidate))
            if not found:
                break
            unit.update(found)

        # Buffer trees of wide nets (selects, enables, resets) then vote over nets of any size
        while True:
            votes = collections.defaultdict(collections.Counter)
            for net, ends in self.members.items():
                if net in self.clock_root:
                    continue
                names = [name for name, pin in ends if pin not in ("SI", "SE") and name not in tree]
                known = collections.Counter(unit[name] for name in names if name in unit)
                if known:
                    for name in names:
                        if name not in unit:
                            votes[name].update(known)
            if not votes:
                break
            unit.update({name: min(counter, key=lambda candidate: (-counter[candidate], candidate))
                         for name, counter in votes.items()})
        for name in self.cells:
            unit.setdefault(name, TOP_UNIT)
        return unit


# Breakdown

def breakdown(args):
    power_dir = args.power
    instances = read_instances(os.path.join(power_dir, "instances.tsv"))
    report = args.report or os.path.join(os.path.dirname(os.path.abspath(power_dir)), "report.json")
    signoff_mw = read_power_figure(report)
    macros = read_macro_cells(power_dir)
    estimates = read_macro_estimates(args.config)
    if estimates is None:
        raise InputError(f"{args.config}: no power.macro_mw in it or its includes")
    design = Design(args.netlist, read_clock_ports(power_dir))
    hold = read_hold_cells(args.hold_cells)
    missing = sorted(hold - set(design.cells))
    if missing:
        raise InputError(f"hold cell {missing[0]} is not in the netlist ({len(missing)} in all)")
    units = design.units()
    tree = design.clock_tree_cells()

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    seen = set()
    failures = []
    for name, cell, internal, switching, leakage, _ in instances:
        if name in seen:
            failures.append(f"instance {name} appears twice")
            continue
        seen.add(name)
        if name not in design.cells:
            if PHYSICAL.match(cell) and internal == 0 and switching == 0:
                table[PHYSICAL_UNIT]["leakage"] += leakage
                counts[PHYSICAL_UNIT] += 1
            else:
                failures.append(f"instance {name} ({cell}) is not in the netlist")
            continue
        if design.cells[name][0] != cell:
            failures.append(f"instance {name} is {design.cells[name][0]} in the netlist and {cell} in the power table")
            continue
        unit = units[name]
        counts[unit] += 1
        row = table[unit]
        row["leakage"] += leakage
        if cell in macros:
            row["macro"] += internal + switching
            row["estimate"] += estimates.get(cell, 0.0) / 1000
        elif not STANDARD_CELL.match(cell):
            failures.append(f"instance {name}: cell {cell} is neither a macro nor a standard cell")
        elif REGISTER.match(cell):
            row["register_internal"] += internal
            row["register_switching"] += switching
        elif GATE.match(cell):
            row["gate"] += internal + switching
        elif name in tree:
            row["clock_tree"] += internal + switching
        elif name in hold:
            row["hold"] += internal + switching
        else:
            row["logic"] += internal + switching
    unpowered = sorted(set(design.cells) - seen)
    if unpowered:
        failures.append(f"instance {unpowered[0]} of the netlist has no power ({len(unpowered)} in all)")
    if failures:
        raise InputError("; ".join(failures[:5]) + (f" and {len(failures) - 5} more" if len(failures) > 5 else ""))

    classes = {key: sum(row[key] for row in table.values()) * 1000 for key, _ in CLASSES}
    total = sum(classes.values())
    class_rows = [[label, f"{classes[key]:.3f}", f"{100 * classes[key] / total:.1f}"] for key, label in CLASSES]
    class_rows.append(["total", f"{total:.3f}", "100.0"])
    print(render(["class", "mW", "%"], class_rows, args.style))
    print()
    unit_rows = []
    for unit in UNIT_ORDER:
        if unit not in table:
            continue
        row = table[unit]
        unit_rows.append([unit, str(counts[unit])] + [f"{row[key] * 1000:.2f}" for key, _ in CLASSES]
                         + [f"{sum(row.values()) * 1000:.2f}"])
    unit_rows.append(["total", str(sum(counts.values()))] + [f"{classes[key]:.2f}" for key, _ in CLASSES]
                     + [f"{total:.2f}"])
    print(render(["unit", "cells"] + [SHORT[key] for key, _ in CLASSES] + ["total"], unit_rows, args.style))
    print()
    difference = total - signoff_mw
    verdict = "match" if abs(difference) <= MATCH_MW else "MISMATCH"
    print(f"{verdict}: {total:.3f} mW against sign-off's power_mw {signoff_mw:.3f} mW "
          f"({difference:+.4f} mW, at most {MATCH_MW} allowed)")
    return 0 if verdict == "match" else 1


# Register activity

def bank_of(name):
    register = REGISTER_SUFFIX.sub("", name)
    return BIT_INDEX.sub("", register)


def load_caps(design, caps, net):
    total = 0.0
    for name, pin in design.members[net]:
        if pin in OUTPUTS:
            continue
        master = design.cells[name][0]
        cap = caps.get((master, pin))
        if cap is None:
            raise InputError(f"no Liberty capacitance for {master} pin {pin}")
        total += cap
    return total


def ancestors(design, name):
    while name in design.parent:
        yield name
        name = design.parent[name]


def registers(args):
    power_dir = args.power
    instances = {name: (cell, internal, switching, leakage)
                 for name, cell, internal, switching, leakage, _ in read_instances(os.path.join(power_dir, "instances.tsv"))}
    activity_path = args.activity or os.path.join(os.path.dirname(os.path.abspath(power_dir)), "activity", "activity.tcl")
    activity = read_activity(activity_path)
    caps = read_liberty_caps(power_dir)
    design = Design(args.netlist, read_clock_ports(power_dir))
    units = design.units()

    def rate(pin_name):
        if pin_name not in activity:
            raise InputError(f"no activity for {pin_name}")
        return activity[pin_name][0]

    # Switching power of each leaf net per fF of the pins on it
    per_ff = {}

    def leaf(net):
        if net not in per_ff:
            driver = design.driver.get(net)
            if driver is None or driver not in instances:
                raise InputError(f"clock net {net} has no driver with power")
            per_ff[net] = instances[driver][2] / load_caps(design, caps, net)
        return per_ff[net]

    flops = []
    for name, (master, pins) in sorted(design.cells.items()):
        if not REGISTER.match(master):
            continue
        net = (pins.get("CLK") or [None])[0]
        root = design.clock_root.get(net)
        if root is None:
            raise InputError(f"register {name} has its clock pin on no clock net")
        if name not in instances:
            raise InputError(f"register {name} has no power")
        output = "QN" if "QN" in pins else "Q"
        gated = any(GATE.match(design.cells[cell][0]) for cell in ancestors(design, design.driver[net]))
        flops.append({"name": name, "bank": bank_of(name), "unit": units[name], "root": root, "net": net,
                      "toggles": rate(f"{name}.{output}") / (rate(root) / 2),
                      "open": rate(f"{name}.CLK") / rate(root), "gated": gated,
                      "enable": bool(ENABLED.search(name)), "internal": instances[name][1] * 1e6,
                      "share": leaf(net) * caps[(master, "CLK")] * 1e6})

    # Counts per clock, all registers and those clocked every cycle
    rows = []
    for root in sorted({flop["root"] for flop in flops}) + ["total"]:
        group = [flop for flop in flops if root in ("total", flop["root"])]
        free = [flop for flop in group if not flop["gated"]]
        rows.append([root, str(len(group)), str(len(group) - len(free)),
                     str(sum(flop["toggles"] < 0.001 for flop in group)), str(sum(flop["toggles"] < 0.05 for flop in group)),
                     str(len(free)), str(sum(flop["toggles"] < 0.001 for flop in free)),
                     str(sum(flop["toggles"] < 0.05 for flop in free))])
    print(render(["clock", "registers", "behind RTL gate", "under 0.1%", "under 5%", "clocked every cycle",
                  "of which under 0.1%", "under 5%"], rows, args.style))
    print()

    # Gate cost from the ICG of that cell in the power table that opens nearest as often
    references = []
    for name, (cell, internal, _, leakage) in instances.items():
        if cell == args.gate_cell and name in design.cells:
            gclk = design.output_net(name, "GCLK")
            root = design.clock_root.get(gclk)
            if gclk and root:
                references.append((rate(f"{name}.GCLK") / rate(root), (internal + leakage) * 1e6, name))
    if args.gate_uw is None and not references:
        raise InputError(f"no {args.gate_cell} in the power table: give its power with --gate-uw")
    gate_pin = caps.get((args.gate_cell, "CLK"))
    if gate_pin is None:
        raise InputError(f"no Liberty capacitance for {args.gate_cell} pin CLK")

    banks = collections.defaultdict(list)
    for flop in flops:
        banks[flop["bank"]].append(flop)
    table = []
    for bank, group in banks.items():
        opened = statistics.fmean(flop["open"] for flop in group)
        toggles = sum(flop["toggles"] for flop in group)
        duty = min(1.0, toggles / opened) if opened > 0 else 0.0
        clocked = sum(flop["internal"] + flop["share"] for flop in group)
        if args.gate_uw is not None:
            gate = args.gate_uw
        else:
            gate = min(references, key=lambda item: (abs(item[0] - duty * opened), item[2]))[1]
        gate += gate_pin * statistics.fmean(leaf(flop["net"]) for flop in group) * 1e6
        table.append({"bank": bank, "unit": group[0]["unit"], "bits": len(group),
                      "quiet": sum(flop["toggles"] < 0.001 for flop in group),
                      "calm": sum(flop["toggles"] < 0.05 for flop in group),
                      "toggles": toggles, "open": opened, "duty": duty,
                      "gated": all(flop["gated"] for flop in group), "enable": all(flop["enable"] for flop in group),
                      "internal": sum(flop["internal"] for flop in group),
                      "share": sum(flop["share"] for flop in group), "gate": gate,
                      "saving": (1 - duty) * clocked - gate})
    table.sort(key=lambda row: (-row["saving"], row["bank"]))

    by_unit = collections.defaultdict(lambda: collections.Counter())
    for row in table:
        entry = by_unit[row["unit"]]
        entry["bits"] += row["bits"]
        entry["quiet"] += row["quiet"]
        entry["calm"] += row["calm"]
        entry["clocked"] += row["internal"] + row["share"]
        if row["saving"] > 0:
            entry["banks"] += 1
            entry["saving"] += row["saving"]
            if row["enable"]:
                entry["enabled"] += row["saving"]
    total = sum(by_unit.values(), collections.Counter())
    rows = [[unit, str(entry["bits"]), str(entry["quiet"]), str(entry["calm"]), f"{entry['clocked'] / 1000:.3f}",
             str(entry["banks"]), f"{entry['saving'] / 1000:.3f}", f"{entry['enabled'] / 1000:.3f}"]
            for unit, entry in sorted(by_unit.items(), key=lambda item: (-item[1]["saving"], item[0]))]
    rows.append(["total", str(total["bits"]), str(total["quiet"]), str(total["calm"]), f"{total['clocked'] / 1000:.3f}",
                 str(total["banks"]), f"{total['saving'] / 1000:.3f}", f"{total['enabled'] / 1000:.3f}"])
    print(render(["unit", "bits", "under 0.1%", "under 5%", "clocked mW", "banks that gain", "saving mW",
                  "with enable mW"], rows, args.style))
    print()

    shown = table if args.top == 0 else table[:args.top]
    print(render(["bank", "unit", "bits", "under 0.1%", "under 5%", "toggles/cycle", "duty", "enable",
                  "internal uW", "leaf uW", "gate uW", "saving uW"],
                 [[row["bank"], row["unit"], str(row["bits"]), str(row["quiet"]), str(row["calm"]),
                   f"{row['toggles']:.4f}", f"{row['duty']:.4f}", "yes" if row["enable"] else "no",
                   f"{row['internal']:.1f}", f"{row['share']:.1f}", f"{row['gate']:.1f}", f"{row['saving']:.1f}"]
                  for row in shown], args.style))
    if args.banks:
        columns = ["bank", "unit", "bits", "quiet", "calm", "toggles", "open", "duty", "gated", "enable",
                   "internal", "share", "gate", "saving"]
        with open(args.banks, "w") as stream:
            stream.write("\t".join(columns) + "\n")
            for row in table:
                stream.write("\t".join(f"{row[key]:.6g}" if isinstance(row[key], float) else str(row[key])
                                       for key in columns) + "\n")
    return 0


# Clock tree

def clock_tree(args):
    power_dir = args.power
    instances = {name: (cell, internal, switching, leakage)
                 for name, cell, internal, switching, leakage, _ in read_instances(os.path.join(power_dir, "instances.tsv"))}
    design = Design(args.netlist, read_clock_ports(power_dir))
    levels = collections.defaultdict(lambda: {"cells": collections.Counter(), "loads": 0, "internal": 0.0,
                                              "switching": 0.0, "sinks": 0, "gated": 0, "leaf": 0.0})
    for name, master in design.tree.items():
        if name not in instances:
            raise InputError(f"clock tree cell {name} has no power")
        output = design.output_net(name, "GCLK" if GATE.match(master) else "Y")
        ends = [(load, pin) for load, pin in design.members.get(output, []) if load != name]
        sinks = [load for load, _ in ends if load not in design.tree]
        gated = any(GATE.match(design.cells[cell][0]) for cell in ancestors(design, design.parent[name]))
        level = levels[(design.clock_root[output] if output else "?", design.level[name])]
        level["cells"][re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
        level["loads"] += len(ends)
        level["internal"] += instances[name][1]
        level["switching"] += instances[name][2]
        level["sinks"] += len(sinks)
        level["gated"] += gated
        if sinks:
            level["leaf"] += instances[name][2]
    rows = []
    for (root, level), entry in sorted(levels.items()):
        cells = sum(entry["cells"].values())
        rows.append([root, str(level), ", ".join(f"{count} {cell}" for cell, count in sorted(entry["cells"].items())),
                     str(entry["gated"]), f"{entry['loads'] / cells:.1f}", str(entry["sinks"]),
                     f"{entry['internal'] * 1000:.3f}", f"{entry['switching'] * 1000:.3f}",
                     f"{entry['leaf'] * 1000:.3f}"])
    total = [sum(entry[key] for entry in levels.values()) * 1000 for key in ("internal", "switching", "leaf")]
    rows.append(["total", "", str(sum(sum(entry["cells"].values()) for entry in levels.values())), "", "",
                 str(sum(entry["sinks"] for entry in levels.values())), f"{total[0]:.3f}", f"{total[1]:.3f}",
                 f"{total[2]:.3f}"])
    print(render(["clock", "level", "cells", "below a gate", "mean fanout", "sinks", "internal mW",
                  "switching mW", "leaf nets mW"], rows, args.style))
    return 0


# Tables

def render(headers, rows, style):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    numeric = [all(re.match(r"^[+-]?[0-9.]+$", row[index]) or row[index] == "" for row in rows)
               for index in range(len(headers))]

    def line(cells, separator=" ", edge=""):
        text = [cell.rjust(width) if right else cell.ljust(width) for cell, width, right in zip(cells, widths, numeric)]
        return (edge + separator.join(text) + edge.rstrip()).rstrip()

    if style == "markdown":
        ruler = ["-" * (width - 1) + ":" if right else "-" * width for width, right in zip(widths, numeric)]
        return "\n".join([line(headers, " | ", "| "), line(ruler, " | ", "| ")] + [line(row, " | ", "| ") for row in rows])
    if style == "rst":
        ruler = "  ".join("=" * width for width in widths)
        return "\n".join([ruler, line(headers, "  "), ruler] + [line(row, "  ") for row in rows] + [ruler])
    return "\n".join([line(headers, "  "), line(["-" * width for width in widths], "  ")]
                     + [line(row, "  ") for row in rows])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def common(command, help_text):
        sub = commands.add_parser(command, help=help_text)
        sub.add_argument("--power", required=True, help="sign-off's power folder of the run (instances.tsv, mode.sdc)")
        sub.add_argument("--netlist", required=True, help="final netlist")
        styles = sub.add_mutually_exclusive_group()
        styles.add_argument("--markdown", dest="style", action="store_const", const="markdown")
        styles.add_argument("--rst", dest="style", action="store_const", const="rst")
        sub.set_defaults(style="text")
        return sub

    sub = common("breakdown", "power by class and unit, checked against sign-off's total")
    sub.add_argument("--report", help="the run's report.json (default: beside the power folder)")
    sub.add_argument("--config", required=True, help="sign-off configuration, for power.macro_mw")
    sub.add_argument("--hold-cells", required=True, help="hold cell list written by scripts/hold_cells.py --list")
    sub.set_defaults(run=breakdown)

    sub = common("registers", "toggle rate of each register bank and the saving of a clock gate on it")
    sub.add_argument("--activity", help="activity.tcl of the power run (default: beside the power folder)")
    sub.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_R")
    sub.add_argument("--gate-uw", type=float, help="power of one gate in uW, where the table has no such gate")
    sub.add_argument("--top", type=int, default=30, help="banks shown, 0 for all")
    sub.add_argument("--banks", help="write every bank to this TSV file")
    sub.set_defaults(run=registers)

    sub = common("tree", "clock tree cells and power by level")
    sub.set_defaults(run=clock_tree)

    args = parser.parse_args()
    try:
        return args.run(args)
    except InputError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
