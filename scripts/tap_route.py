#!/usr/bin/env python3
"""Measure the tap route of a layout: how far the IFFT's output taps travel from the
reorder memories to the registers that capture them in the tap power and the engines."""

import argparse
import collections
import glob
import os
import re
import sys

REORDER_MACRO = "u_ifft.u_reorder.g_bank[{bank}].u_ram.u_macro"
OUTPUT_REGISTER = "u_ifft.u_reorder.tap_{part}"
POWER_STAGES = ["u_back.u_power.{part}1", "u_back.u_power.{part}2", "u_back.u_power.{part}3",
                "u_back.u_power.fan_{part}"]
ENGINE = re.compile(r"^u_back\.g_engine\[(\d+)\]\.u_engine\.")
ENGINE_REGISTERS = ["u_back.g_engine[{engine}].u_engine.peak_{part}",
                    "u_back.g_engine[{engine}].u_engine.done_{part}"]
PARTS = ["re", "im"]
# tap_re is rd_out[19:0] and tap_im is rd_out[39:20], whatever width is measured
IM_OFFSET = 20
# A hop through more cells than this reads as no connection; a tap hop has the read
# multiplexer and a few hold buffers at most
SEARCH_DEPTH = 16
UNITS = [
    ("IFFT output register", ("u_ifft.u_reorder.tap_re[", "u_ifft.u_reorder.tap_im[")),
    ("tap power, input stage", ("u_back.u_power.re1[", "u_back.u_power.im1[")),
    ("tap power, fan-out stage", ("u_back.u_power.fan_re[", "u_back.u_power.fan_im[")),
    ("tap power, all registers", "u_back.u_power."),
    ("window fetch", "u_back.u_fetch."),
    ("scheduler", "u_back.u_sched."),
    ("writer", "u_back.u_writer."),
    ("sender", "u_back.u_sender."),
]


class Failure(Exception):
    pass


def lef_paths(entries):
    paths = []
    for entry in entries:
        if os.path.isdir(entry):
            paths += sorted(glob.glob(os.path.join(entry, "*.lef")))
        elif os.path.isfile(entry):
            paths.append(entry)
        else:
            raise Failure(f"no LEF file or folder {entry}")
    if not paths:
        raise Failure("no LEF files given")
    return paths


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", pin_body)]
                pins[pin] = {
                    "direction": direction.group(1).upper() if direction else None,
                    "use": use.group(1).upper() if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class": kind.group(1).upper() if kind else "CORE",
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Failure(f"no {name} section in the DEF")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure("no UNITS DISTANCE MICRONS in the DEF")
    dbu = float(units.group(1))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.DOTALL)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }

    # Connections come before the first property; the routing after it also has ( x y ) pairs
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.DOTALL)
        if not match:
            continue
        head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        nets[unescape(match.group(1))] = [(unescape(instance), unescape(pin)) for instance, pin in
                                          re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, nets


def transform(x, y, width, height, orient):
    # DEF orientations as OpenDB applies them about the placed box's lower left corner
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }[orient]


class Layout:
    def __init__(self, def_path, masters):
        self.masters = masters
        self.components, nets = read_def(def_path)
        missing = sorted({component["master"] for component in self.components.values()} - set(masters))
        if missing:
            raise Failure(f"no LEF view of {missing[0]}" + (f" and {len(missing) - 1} more masters" if len(missing) > 1 else ""))
        self.net_of = {}
        self.loads = collections.defaultdict(list)
        for net, connections in nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance != "PIN" and self.direction(instance, pin) != "OUTPUT":
                    self.loads[net].append((instance, pin))

    def master(self, name):
        return self.masters[self.components[name]["master"]]

    def direction(self, name, pin):
        if name not in self.components:
            return None
        entry = self.master(name)["pins"].get(pin)
        return entry["direction"] if entry else None

    def sequential(self, name):
        master = self.master(name)
        return master["class"] == "BLOCK" or any(pin["use"] == "CLOCK" for pin in master["pins"].values())

    def placed(self, name):
        component = self.components[name]
        if component["x"] is None:
            raise Failure(f"{name} is not placed")
        return component

    def centre(self, name):
        component = self.placed(name)
        width, height = self.master(name)["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"] + width / 2, component["y"] + height / 2)

    def pin_point(self, name, pin):
        component = self.placed(name)
        master = self.master(name)
        rects = master["pins"].get(pin, {}).get("rects")
        if not rects:
            raise Failure(f"no shape of pin {pin} of {component['master']} in the LEF")
        x = (min(rect[0] for rect in rects) + max(rect[2] for rect in rects)) / 2
        y = (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2
        dx, dy = transform(x, y, *master["size"], component["orient"])
        return (component["x"] + dx, component["y"] + dy)

    def reaches(self, source, source_pins, target):
        """True if the source pins reach the target's D pin through combinational cells only."""
        pending = [(self.net_of[(source, pin)], 0) for pin in source_pins if (source, pin) in self.net_of]
        seen = set()
        while pending:
            net, depth = pending.pop()
            if net in seen or depth > SEARCH_DEPTH:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                if instance == target and pin == "D":
                    return True
                if self.sequential(instance):
                    continue
                for output, entry in self.master(instance)["pins"].items():
                    if entry["direction"] == "OUTPUT" and (instance, output) in self.net_of:
                        pending.append((self.net_of[(instance, output)], depth + 1))
        return False

    def outputs(self, name):
        return [pin for pin, entry in self.master(name)["pins"].items() if entry["direction"] == "OUTPUT"]


def register_table(layout, prefix):
    """Flops named prefix[bit], one for each bit."""
    pattern = re.compile(re.escape(prefix) + r"\[(\d+)\](\$\w*)?$")
    table = {}
    for name in layout.components:
        match = pattern.match(name)
        if match and layout.sequential(name):
            bit = int(match.group(1))
            if bit in table:
                raise Failure(f"two registers for {prefix}[{bit}]: {table[bit]} and {name}")
            table[bit] = name
    return table


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def measure(layout, width, engines_expected):
    macros = [REORDER_MACRO.format(bank=bank) for bank in range(2)]
    missing = [name for name in macros if name not in layout.components]
    engines = sorted({int(match.group(1)) for match in map(ENGINE.match, layout.components) if match})
    tables = {}
    for part in PARTS:
        tables[(part, "output")] = register_table(layout, OUTPUT_REGISTER.format(part=part))
        for stage, pattern in enumerate(POWER_STAGES):
            tables[(part, stage)] = register_table(layout, pattern.format(part=part))
        for engine in engines:
            for kind, pattern in enumerate(ENGINE_REGISTERS):
                tables[(part, engine, kind)] = register_table(layout, pattern.format(engine=engine, part=part))
    if len(missing) == len(macros) and not any(tables.values()):
        raise Failure("none of the reorder memories or tap registers found; the netlist names may have changed")
    if missing:
        raise Failure(f"missing reorder memory {missing[0]}")
    if len(engines) != engines_expected:
        raise Failure(f"{len(engines)} window engines found, {engines_expected} expected")
    for key, table in tables.items():
        absent = [bit for bit in range(width) if bit not in table]
        if absent:
            raise Failure(f"missing tap register {describe(key)}[{absent[0]}]" + (f" ({len(absent)} bits)" if len(absent) > 1 else ""))

    legs = collections.defaultdict(list)
    paths = []
    for part in PARTS:
        for bit in range(width):
            output = tables[(part, "output")][bit]
            stages = [tables[(part, stage)][bit] for stage in range(len(POWER_STAGES))]
            captures = [tables[(part, engine, kind)][bit] for engine in engines for kind in range(len(ENGINE_REGISTERS))]

            # Every hop must be a connection in the netlist, not only a name
            read_pin = f"rd_out[{bit + IM_OFFSET if part == 'im' else bit}]"
            for macro in macros:
                if not layout.reaches(macro, [read_pin], output):
                    raise Failure(f"{macro} pin {read_pin} does not reach {output}")
            chain = [output] + stages
            for source, target in zip(chain, chain[1:]):
                if not layout.reaches(source, layout.outputs(source), target):
                    raise Failure(f"{source} does not reach {target}")
            for capture in captures:
                if not layout.reaches(stages[-1], layout.outputs(stages[-1]), capture):
                    raise Failure(f"{stages[-1]} does not reach {capture}")

            points = [layout.centre(name) for name in chain]
            to_power = manhattan(points[0], points[1])
            through_power = sum(manhattan(first, second) for first, second in zip(points[1:], points[2:]))
            fan_out = [manhattan(points[-1], layout.centre(capture)) for capture in captures]
            for macro in macros:
                read = manhattan(layout.pin_point(macro, read_pin), points[0])
                legs["read pin to IFFT output register"].append(read)
                legs["IFFT output register to tap power"].append(to_power)
                legs["through the tap power (3 hops)"].append(through_power)
                legs["tap power fan-out to engine register"] += fan_out
                paths.append(read + to_power)
                paths += [read + to_power + through_power + length for length in fan_out]
    return paths, legs, engines


def describe(key):
    part = key[0]
    if key[1] == "output":
        return OUTPUT_REGISTER.format(part=part)
    if len(key) == 2:
        return POWER_STAGES[key[1]].format(part=part)
    return ENGINE_REGISTERS[key[2]].format(engine=key[1], part=part)


def centroid(layout, names):
    points = [layout.centre(name) for name in names]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def print_units(layout, engines):
    print()
    print(f"{'unit':<34}{'registers':>10}{'x (um)':>10}{'y (um)':>10}")
    for bank in range(2):
        name = REORDER_MACRO.format(bank=bank)
        component = layout.placed(name)
        pins = [pin for pin in layout.master(name)["pins"] if pin.startswith("rd_out[")]
        read = [layout.pin_point(name, pin) for pin in pins]
        x, y = layout.centre(name)
        label = f"reorder memory {bank} ({component['orient']})"
        print(f"{label:<34}{'':>10}{x:>10.1f}{y:>10.1f}   lower left {component['x']:.3f}, {component['y']:.3f}")
        label = f"reorder memory {bank}, read pins"
        print(f"{label:<34}{len(read):>10}"
              f"{sum(p[0] for p in read) / len(read):>10.1f}{sum(p[1] for p in read) / len(read):>10.1f}")
    groups = []
    for label, prefix in UNITS:
        groups.append((label, [name for name in layout.components
                               if name.startswith(prefix) and layout.sequential(name)]))
        if label == "tap power, all registers":
            for engine in engines:
                taps = [name for pattern in ENGINE_REGISTERS for part in PARTS
                        for name in register_table(layout, pattern.format(engine=engine, part=part)).values()]
                every = [name for name in layout.components
                         if name.startswith(f"u_back.g_engine[{engine}].") and layout.sequential(name)]
                groups.append((f"engine {engine}, tap registers", taps))
                groups.append((f"engine {engine}, all registers", every))
    for label, names in groups:
        if not names:
            print(f"{label:<34}{0:>10}{'none':>10}")
            continue
        x, y = centroid(layout, names)
        print(f"{label:<34}{len(names):>10}{x:>10.1f}{y:>10.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF file, or folder of LEF files, of the cells and memories (repeatable)")
    parser.add_argument("--max", type=float, help="largest mean tap route allowed, in um")
    parser.add_argument("--width", type=int, default=20, help="bits of each tap component")
    parser.add_argument("--engines", type=int, default=4, help="window engines expected")
    parser.add_argument("--units", action="store_true", help="also print the centroids of the back end's units")
    args = parser.parse_args()
    if args.width < 1 or args.engines < 1:
        parser.error("--width and --engines must be at least 1")

    try:
        if not os.path.isfile(args.def_file):
            raise Failure(f"missing DEF {args.def_file}")
        layout = Layout(args.def_file, read_lef(lef_paths(args.lef)))
        paths, legs, engines = measure(layout, args.width, args.engines)
        if args.units:
            print_units(layout, engines)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    mean = sum(paths) / len(paths)
    longest = max(paths)
    print()
    print(f"{os.path.basename(args.def_file)}: {2 * args.width} tap bits, 2 reorder memories, "
          f"{len(engines)} engines, {len(paths)} paths")
    print(f"{'leg':<40}{'mean (um)':>11}{'max (um)':>11}")
    for label, lengths in legs.items():
        print(f"{label:<40}{sum(lengths) / len(lengths):>11.2f}{max(lengths):>11.2f}")
    print(f"tap route mean {mean:.2f} um, max {longest:.2f} um")
    if args.max is not None and mean > args.max:
        print(f"FAIL tap route {mean:.2f} um, over {args.max:g} um")
        return 1
    if args.max is not None:
        print(f"pass tap route {mean:.2f} um, at most {args.max:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
