#!/usr/bin/env python3
"""Hand-off abstract and timing models read back against the final layout"""

import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        sys.exit(f"check_handoff: {path} lacks UNITS, DIEAREA or PINS")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    ports = {}
    for entry in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", pins.group(2), re.M | re.S):
        use = re.search(r"\+ USE (\w+)", entry.group(2))
        ports[entry.group(1).replace("\\", "")] = use.group(1) if use else "SIGNAL"
    if len(ports) != int(pins.group(1)):
        sys.exit(f"check_handoff: {path} declares {pins.group(1)} pins and {len(ports)} were read")
    return ports, ((x1 - x0) / scale, (y1 - y0) / scale)


def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {top}\n(.*?)^END {top}", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_handoff: {path} has no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"check_handoff: {path} gives {top} no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin.group(2))
        layers = set(re.findall(r"LAYER (\S+) ;", pin.group(2)))
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", layers)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.M | re.S)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def read_liberty(path, top):
    text = open(path).read()
    widths = {}
    for group in re.finditer(r'type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
        low = re.search(r"bit_from : (\d+);", group.group(2))
        high = re.search(r"bit_to : (\d+);", group.group(2))
        if not (low and high):
            sys.exit(f"check_handoff: {path}: type {group.group(1)} has no bit range")
        first, last = sorted((int(low.group(1)), int(high.group(1))))
        widths[group.group(1)] = range(first, last + 1)
    cell = text.find(f'cell ("{top}")')
    if cell < 0:
        cell = text.find(f"cell ({top})")
    if cell < 0:
        sys.exit(f"check_handoff: {path} has no cell {top}")
    body = text[cell:]
    pins = set(re.findall(r'\bpin\s*\("?([^")]+)"?\)', body))
    for bus, kind in re.findall(r'\bbus\s*\("?(\w+)"?\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', body):
        if kind not in widths:
            sys.exit(f"check_handoff: {path}: bus {bus} has the unknown type {kind}")
        pins.update(f"{bus}[{bit}]" for bit in widths[kind])
    supplies = set(re.findall(r'\bpg_pin\s*\("?(\w+)"?\)', body))
    return pins, supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="sandbank_srs")
    args = parser.parse_args()

    ports, die = read_def(args.layout)
    outline, lef_pins, blocked = read_lef(args.lef, args.top)
    faults = []

    if any(abs(a - b) > 0.0005 for a, b in zip(outline, die)):
        faults.append(f"LEF outline {outline[0]} x {outline[1]} um differs from the die {die[0]} x {die[1]} um")
    for layer in SIGNAL_LAYERS:
        if layer not in blocked:
            faults.append(f"LEF leaves {layer} unblocked")
    for name, use in sorted(ports.items()):
        if name not in lef_pins:
            faults.append(f"port {name} is missing from the LEF")
        elif use in ("POWER", "GROUND") and lef_pins[name][1] != {"M9"}:
            faults.append(f"supply pin {name} lies on {sorted(lef_pins[name][1])}, not on M9 alone")
    for name in sorted(set(lef_pins) - set(ports)):
        faults.append(f"LEF pin {name} is no port of the layout")

    signals = {name for name, use in ports.items() if use not in ("POWER", "GROUND")}
    supplies = set(ports) - signals
    for path in args.lib:
        pins, pg_pins = read_liberty(path, args.top)
        for name in sorted(signals - pins):
            faults.append(f"port {name} is missing from {path}")
        for name in sorted(supplies - pg_pins):
            faults.append(f"supply {name} is missing from {path}")
        for name in sorted(pins - signals):
            faults.append(f"pin {name} of {path} is no port of the layout")
        print(f"{path}: {len(pins)} pins, {len(pg_pins)} supply pins")

    print(f"{args.layout}: {len(signals)} signal ports, {len(supplies)} supply ports, die {die[0]} x {die[1]} um")
    print(f"{args.lef}: {len(lef_pins)} pins, outline {outline[0]} x {outline[1]} um, blocked {' '.join(sorted(blocked))}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS hand-off views match the final layout")


if __name__ == "__main__":
    main()
