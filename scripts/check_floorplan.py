#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets.

Reads the placed DEF, the kit's LEF files, the flow settings, the committed pin order and
the scan chain report, and prints one line per check. Exits 1 if any check fails.
"""

import argparse
import glob
import os
import re
import sys

# Floorplan targets
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
START_UTILIZATION = 53
PLACED_UTILIZATION_MAX = 75.0
CHANNEL_MIN = 4.5
FLUSH = 0.3
TOP_SIGNAL_LAYER = "M7"
SLVT_SHARE_MAX = 28.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CORE_CHAINS = 8
EDGES = [
    ("s_axis_", "west"),
    ("chan_", "east"),
    ("res_", "north"),
    ("reg_", "south"),
    ("clk_", "south"),
    ("rst_", "south"),
    ("scan_", "south"),
]
# The first stage of a two-flop synchroniser (srs_sync2 instances are named *_sync).
SYNCHRONISER_FIRST_STAGE = re.compile(r"_sync\.stage1\b")
SCAN_ENABLE_FANOUT_MAX = 64
# Spare flops for metal-only ECOs stand in no chain: see spare_faults.
SPARE_PREFIX = "spare_"
SPARE_CLOCK = "clk_core"


NOTES = []


class Layout:
    def __init__(self, path, lef_paths):
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.dbu = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.sizes = lef_sizes(lef_paths)
        self.master_pins = lef_pins(lef_paths)
        self.rows = self._rows(text)
        self.components = self._components(section(text, "COMPONENTS"))
        self.pins = self._pins(section(text, "PINS"))
        self.nets = self._nets(section(text, "NETS"))
        self.blockages = []
        match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.MULTILINE | re.DOTALL)
        for entry in (match.group(1).split(";") if match else []):
            rect = re.search(r"- PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rect:
                self.blockages.append(tuple(int(value) / self.dbu for value in rect.groups()))

    def _rows(self, text):
        rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            width = int(count_x) * int(step_x) if int(count_x) > 1 else 0
            rows.append((int(x) / self.dbu, int(y) / self.dbu, (int(x) + width) / self.dbu))
        return rows

    def _components(self, text):
        components = {}
        for entry in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.DOTALL)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
            }
        return components

    def _pins(self, text):
        pins = {}
        for entry in text.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
            if not match:
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            pins[match.group(1)] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "special": "+ SPECIAL" in entry,
            }
        return pins

    def _nets(self, text):
        nets = {}
        for entry in text.split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.DOTALL)
            if not match:
                continue
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        return nets

    def box(self, name):
        component = self.components[name]
        width, height = self.sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def core(self):
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[2] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + 0.27
        return (x0, y0, x1, y1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            match = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def lef_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if direction:
                    pins.setdefault(name, {})[pin] = (direction.group(1).upper(), use.group(1).upper() if use else "SIGNAL")
    return pins


def settings(path):
    values = {}
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as stream:
        for line in stream:
            include = re.match(r"^\s*include\s+(.+?)\s*$", line)
            if include:
                values.update(settings(os.path.join(folder, include.group(1).replace("$(dir $(DESIGN_CONFIG))", ""))))
                continue
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def pin_order(path):
    order = {"west": [], "east": []}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            edge, entry = line.split()
            match = re.match(r"^(.+)\[(\d+):(\d+)\]$", entry)
            if match:
                name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                order[edge] += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            else:
                order[edge].append(entry)
    return order


def chains(path):
    found = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("chain "):
                _, index, clock, length, first, last = line.split()
                found.append({"index": int(index), "clock": clock, "length": int(length), "flops": []})
            elif re.match(r"^# chain \d+,", line):
                current = int(line.split()[2].rstrip(","))
            elif line and not line.startswith("#"):
                found[current]["flops"].append(line)
    return found


# Checks: each returns a list of faults, empty when it passes.

def check_outline(layout, config):
    faults = []
    x0, y0, x1, y1 = layout.die
    aspect = (x1 - x0) / (y1 - y0)
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        faults.append(f"die {x1 - x0:.1f} x {y1 - y0:.1f} um is {aspect:.3f}:1, not {ASPECT}:1 wide east-west")
    # A layout whose settings give the die directly must have that die, within its area bound.
    if config.get("DIE_AREA"):
        planned = tuple(float(value) for value in config["DIE_AREA"].split())
        if any(abs(found - wanted) > 0.001 for found, wanted in zip(layout.die, planned)):
            faults.append(f"die {layout.die} is not the planned {planned}")
        area = (x1 - x0) * (y1 - y0)
        NOTES.append(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {area:.1f} um2")
        if "DIE_AREA_MAX" not in config:
            faults.append("the settings give the die but no DIE_AREA_MAX")
        elif area > float(config["DIE_AREA_MAX"]):
            faults.append(f"die area {area:.1f} um2 is over {config['DIE_AREA_MAX']} um2")
    return faults


def check_utilization(layout, config):
    faults = []
    # The block starts at the specification's 53%. A derivative with a given die starts at
    # the utilization that its settings derive from that die instead.
    start = START_UTILIZATION
    if config.get("DIE_AREA"):
        if config.get("CORE_UTILIZATION"):
            faults.append("the settings give both a die and a starting utilization")
        if not config.get("START_UTILIZATION"):
            faults.append("the settings give the die but no START_UTILIZATION")
        else:
            start = float(config["START_UTILIZATION"])
    elif config.get("CORE_UTILIZATION") != str(START_UTILIZATION):
        faults.append(f"starting utilization is {config.get('CORE_UTILIZATION')}, not {START_UTILIZATION}")
    x0, y0, x1, y1 = layout.core()
    area = 0.0
    for name, component in layout.components.items():
        if component["master"] not in layout.sizes:
            faults.append(f"no LEF size for {component['master']}")
            break
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = layout.sizes[component["master"]]
        area += width * height
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    NOTES.append(f"core {x1 - x0:.1f} x {y1 - y0:.1f} um, placed utilization {utilization:.1f}% "
                 f"(cells, taps and memories over the core)")
    if not start <= utilization <= PLACED_UTILIZATION_MAX:
        faults.append(f"placed utilization {utilization:.1f}% lies outside {start:g} to {PLACED_UTILIZATION_MAX}%")
    return faults


def macros(layout):
    return {name: component for name, component in layout.components.items()
            if component["master"] in layout.sizes and layout.sizes[component["master"]][1] > 10}


def check_macros(layout, config):
    faults = []
    core = layout.core()
    found = macros(layout)
    by_master = {}
    for name, component in sorted(found.items()):
        by_master.setdefault(component["master"], []).append(name)
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {component['status']}, not fixed")
        box = layout.box(name)
        gaps = [abs(box[0] - core[0]), abs(box[1] - core[1]), abs(core[2] - box[2]), abs(core[3] - box[3])]
        # A memory in a stack may abut another memory instead of the core edge.
        for other in found:
            if other != name:
                other_box = layout.box(other)
                if other_box[0] < box[2] and box[0] < other_box[2]:
                    gaps += [abs(box[1] - other_box[3]), abs(other_box[1] - box[3])]
        if min(gaps) > FLUSH:
            faults.append(f"{name} is {min(gaps):.2f} um from the nearest core edge or memory, not flush")

    expected = {"fakeram_256x64": 10, "fakeram7_128x64": 2, "fakeram7_256x32": 1,
                "fakeregfile_128x64": 1, "fakeregfile_64x64": 1, "fakeregfile_32x46": 1}
    for master, count in expected.items():
        if len(by_master.get(master, [])) != count:
            faults.append(f"{len(by_master.get(master, []))} {master}, not {count}")
    if faults:
        return faults

    reorder = [name for name in by_master["fakeram_256x64"] if "ifft" in name]
    store = [name for name in by_master["fakeram_256x64"] if name not in reorder]
    columns = {}
    for name in store:
        columns.setdefault(round(layout.box(name)[0], 1), []).append(name)
    if len(columns) != 4 or any(len(names) != 2 for names in columns.values()):
        faults.append(f"channel store is not four columns of two: {sorted(columns)}")
    else:
        orientations = [found[names[0]]["orient"] for _, names in sorted(columns.items())]
        if orientations != ["FN", "N", "FN", "N"]:
            faults.append(f"channel store columns are {orientations}, not MY R0 MY R0")
        if max(layout.box(name)[2] for name in store) < core[2] - FLUSH:
            faults.append("channel store is not against the east edge")

    # The reorder pair stands on the north edge in the block's floorplan, and on the edge
    # that REORDER_EDGE names in a derivative's.
    reorder = sorted(reorder, key=lambda name: layout.box(name)[0])
    if [found[name]["orient"] for name in reorder] != ["FN", "N"]:
        faults.append("reorder pair is not mirrored MY, R0 from west to east")
    reorder_edge = config.get("REORDER_EDGE", "north")
    for name in reorder:
        gap = core[3] - layout.box(name)[3] if reorder_edge == "north" else layout.box(name)[1] - core[1]
        if gap > FLUSH:
            faults.append(f"{name} is not flush with the {reorder_edge} edge")

    feedback = [by_master[master][0] for master in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46")]
    xs = [layout.box(name)[0] for name in feedback]
    if xs != sorted(xs):
        faults.append("feedback memories are not in stage order from west to east")
    for name in feedback:
        if layout.box(name)[1] - core[1] > FLUSH:
            faults.append(f"{name} is not flush with the south edge")

    sine = by_master["fakeram7_256x32"][0]
    box = layout.box(sine)
    if box[0] - core[0] > FLUSH or core[3] - box[3] > FLUSH or found[sine]["orient"] != "FN":
        faults.append("sine table is not in the north-west corner facing east (MY)")

    for name in by_master["fakeram7_128x64"]:
        box = layout.box(name)
        if core[3] - box[3] <= FLUSH:
            if found[name]["orient"] != "N":
                faults.append(f"results memory {name} is {found[name]['orient']}, not R0")
        elif box[1] - core[1] <= FLUSH and box[0] - core[0] <= FLUSH:
            if found[name]["orient"] != "FN":
                faults.append(f"configuration memory {name} is {found[name]['orient']}, not MY")
        else:
            faults.append(f"{name} is neither the results memory (north) nor the configuration memory (south-west)")

    # Pin channel: the pin edge faces at least CHANNEL_MIN of free space.
    boxes = {name: layout.box(name) for name in found}
    for name, box in boxes.items():
        pins_west = found[name]["orient"] in ("N", "FS")
        reach = (box[0] - core[0]) if pins_west else (core[2] - box[2])
        for other, other_box in boxes.items():
            if other == name or other_box[3] <= box[1] or other_box[1] >= box[3]:
                continue
            if pins_west and other_box[2] <= box[0]:
                reach = min(reach, box[0] - other_box[2])
            if not pins_west and other_box[0] >= box[2]:
                reach = min(reach, other_box[0] - box[2])
        if reach < CHANNEL_MIN:
            faults.append(f"{name} has {reach:.2f} um in front of its pins, under {CHANNEL_MIN}")
        # Keep-out: a placement blockage covers the channel in front of the pins.
        edge = box[0] if pins_west else box[2]
        covered = [blockage for blockage in layout.blockages
                   if abs((blockage[2] if pins_west else blockage[0]) - edge) < 0.01
                   and blockage[1] <= box[1] + 0.01 and blockage[3] >= box[3] - 0.01
                   and blockage[2] - blockage[0] >= min(CHANNEL_MIN, reach) - 0.01]
        if not covered:
            faults.append(f"{name} has no placement blockage over the channel at its pins")
    return faults


def edge_of(layout, pin):
    x0, y0, x1, y1 = layout.die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(layout, order):
    faults = []
    for name, pin in layout.pins.items():
        if pin["special"]:
            if pin["layer"] != "M9":
                faults.append(f"supply pin {name} on {pin['layer']}, not M9")
            continue
        if pin["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
            faults.append(f"{name} is on {pin['layer']}, above {TOP_SIGNAL_LAYER}")
        port = name.split("[")[0]
        for prefix, edge in EDGES:
            if port.startswith(prefix):
                if edge_of(layout, pin) != edge:
                    faults.append(f"{name} is on the {edge_of(layout, pin)} edge, not {edge}")
                break
        else:
            faults.append(f"{name} belongs to no edge")

    x0, y0, x1, y1 = layout.die
    clock = layout.pins.get("clk_core")
    if clock and abs(clock["x"] - (x0 + x1) / 2) > 0.05 * (x1 - x0):
        faults.append(f"clk_core at x {clock['x']:.1f} is not mid-south")
    west = [layout.pins[name]["y"] for name in layout.pins if name.startswith("s_axis_")]
    if west and abs(sum(west) / len(west) - (y0 + y1) / 2) > 0.1 * (y1 - y0):
        faults.append("s_axis_* pins are not at the middle of the west edge")

    for edge in ("west", "east"):
        names = order[edge]
        missing = [name for name in names if name not in layout.pins]
        if missing:
            faults.append(f"pin order names ports the layout lacks: {missing[:3]}")
            continue
        ys = [layout.pins[name]["y"] for name in names]
        if ys != sorted(ys) or len(set(ys)) != len(ys):
            faults.append(f"{edge} pins are not in the committed order from south to north")
        listed = set(names)
        for name in layout.pins:
            if not layout.pins[name]["special"] and layout.pins[name]["x"] is not None \
                    and edge_of(layout, layout.pins[name]) == edge and name not in listed:
                faults.append(f"{name} is on the {edge} edge but not in the pin order")
    return faults


def spare_faults(layout, name, members_of, net_of):
    """Why a flop under the spare prefix is no spare: every input must come from a tie cell,
    but the clock pin, which must be on the clk_core tree, and every output must be open."""
    master = layout.components[name]["master"]
    pins = layout.master_pins.get(master)
    if not pins:
        return [f"no pin directions for {master} in the LEF files"]

    def driver(net):
        for instance, pin in members_of.get(net, []):
            master_pins = layout.master_pins.get(layout.components.get(instance, {}).get("master"), {})
            if master_pins.get(pin, ("",))[0] == "OUTPUT":
                return instance, pin
        return None

    # Back through the tree's buffers, inverters and clock gates to the clock port
    def on_clock_tree(net):
        for _ in range(100):
            if ("PIN", SPARE_CLOCK) in members_of.get(net, []):
                return True
            source = driver(net)
            if source is None:
                return False
            master = layout.components[source[0]]["master"]
            if master.startswith(("BUF", "INV", "HB")):
                net = net_of.get((source[0], "A"))
            elif master.startswith("ICG"):
                net = net_of.get((source[0], "CLK"))
            else:
                return False
        return False

    faults = []
    for pin, (direction, use) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        net = net_of.get((name, pin))
        if direction == "OUTPUT":
            if net is not None and any(member != (name, pin) for member in members_of[net]):
                faults.append(f"output {pin} is connected (net {net})")
        elif use == "CLOCK":
            if net is None or not on_clock_tree(net):
                faults.append(f"clock pin {pin} is not on the {SPARE_CLOCK} tree")
        else:
            source = driver(net) if net is not None else None
            if source is None or not layout.components[source[0]]["master"].startswith(("TIEHI", "TIELO")):
                faults.append(f"input {pin} is not tied")
    return faults


def check_chains(layout, found):
    faults = []
    if len(found) != CORE_CHAINS + 1:
        return [f"{len(found)} chains, not {CORE_CHAINS + 1}"]
    for chain in found:
        expected = "clk_reg" if chain["index"] == CORE_CHAINS else "clk_core"
        if chain["clock"] != expected:
            faults.append(f"chain {chain['index']} is on {chain['clock']}, not {expected}")
        if chain["length"] != len(chain["flops"]) or not chain["flops"]:
            faults.append(f"chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
        if chain["flops"] and SYNCHRONISER_FIRST_STAGE.search(chain["flops"][-1]):
            faults.append(f"chain {chain['index']} ends on a synchroniser's first stage {chain['flops'][-1]}")
        end = layout.components.get(chain["flops"][-1].replace("[", "\\[").replace("]", "\\]"),
                                    layout.components.get(chain["flops"][-1], {}))
        if end.get("master", "").startswith("DFFASR"):
            faults.append(f"chain {chain['index']} ends on a reset synchroniser's flop {chain['flops'][-1]}")
    lengths = [chain["length"] for chain in found[:CORE_CHAINS]]
    if max(lengths) - min(lengths) > 1:
        faults.append(f"core chains are not balanced: {lengths}")

    # Spare flops, every input tied and every output open, are neither plain flops nor scan
    # flops to be chained. Any other flop under the prefix fails, with its reasons.
    members_of = {net: [member for member in pins if member[0] == "PIN" or member[0] in layout.components]
                  for net, pins in layout.nets.items()}
    pin_net = {member: net for net, pins in members_of.items() for member in pins}
    spares = set()
    for name, component in sorted(layout.components.items()):
        if name.startswith(SPARE_PREFIX) and component["master"].startswith(("DFF", "SDFH")):
            reasons = spare_faults(layout, name, members_of, pin_net)
            faults += [f"spare flop {name}: {reason}" for reason in reasons]
            if not reasons:
                spares.add(name)

    muxed = {name[:-len("_scan_mux")] for name in layout.components if name.endswith("_scan_mux")}
    scan_flops = {name for name, component in layout.components.items()
                  if (component["master"].startswith("SDFH") or name in muxed) and name not in spares}
    plain_flops = sorted(name for name, component in layout.components.items()
                         if component["master"].startswith("DFF") and name not in muxed and name not in spares)
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    chained = [flop for chain in found for flop in chain["flops"]]
    if len(chained) != len(set(chained)):
        faults.append("a flop stands in two chains")
    if set(chained) != scan_flops:
        faults.append(f"{len(scan_flops - set(chained))} scan flops in no chain, {len(set(chained) - scan_flops)} chained names not in the layout")
        return faults

    # Connections in the layout: the chain runs from scan_in through every SI and QN to
    # scan_out, through the buffers and delay cells that repair put in.
    net_of = {}
    driver = {}
    loads = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN" and pin.startswith("scan_in") or pin in ("Y", "QN"):
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    # Buffers and delay cells pass a chain's data as it is, inverters in pairs.
    def source(instance, pin):
        if pin == "SI" and instance in muxed:
            instance, pin = instance + "_scan_mux", "A2"
        net = net_of.get((instance, pin))
        inversions = 0
        for _ in range(50):
            if net not in driver:
                return None
            instance, pin = driver[net]
            master = layout.components.get(instance, {}).get("master", "")
            if pin == "Y" and master.startswith(("BUF", "HB", "INV")):
                inversions += master.startswith("INV")
                net = net_of.get((instance, "A"))
                continue
            return (instance, pin) if inversions % 2 == 0 else None
        return None

    # The last QN may also drive logic, so every buffer or inverter branch from it is
    # followed until one reaches the port.
    def sink(instance, pin, depth=0, inversions=0):
        net = net_of.get((instance, pin))
        ends = loads.get(net, [])
        ports = [end for end in ends if end[0] == "PIN"]
        if ports:
            return ports[0] if inversions % 2 == 0 else None
        if depth >= 50:
            return None
        for end in ends:
            master = layout.components.get(end[0], {}).get("master", "")
            if end[1] == "A" and master.startswith(("BUF", "HB", "INV")):
                found = sink(end[0], "Y", depth + 1, inversions + master.startswith("INV"))
                if found:
                    return found
        return None

    scan_enable = [net for net, pins in layout.nets.items() if ("PIN", "scan_en") in pins]
    if not scan_enable:
        faults.append("scan_en drives nothing")
    elif len(layout.nets[scan_enable[0]]) - 1 > SCAN_ENABLE_FANOUT_MAX:
        faults.append(f"scan_en drives {len(layout.nets[scan_enable[0]]) - 1} pins without a buffer tree")

    escaped = {flop: flop.replace("[", "\\[").replace("]", "\\]") for flop in chained}
    named = {name: name for name in layout.components}
    for chain in found:
        flops = [escaped[flop] if escaped[flop] in named else flop for flop in chain["flops"]]
        index = chain["index"]
        if source(flops[0], "SI") != ("PIN", f"scan_in[{index}]"):
            faults.append(f"chain {index} does not start at scan_in[{index}]")
        for previous, flop in zip(flops, flops[1:]):
            if source(flop, "SI") != (previous, "QN"):
                faults.append(f"chain {index}: SI of {flop} is not QN of {previous}")
                break
        if sink(flops[-1], "QN") != ("PIN", f"scan_out[{index}]"):
            faults.append(f"chain {index} does not end at scan_out[{index}]")
    return faults


def check_vt(layout):
    counts = {"L": 0, "R": 0, "SL": 0}
    for component in layout.components.values():
        match = re.match(r"^(\w+?)_ASAP7_75t_(L|R|SL)$", component["master"])
        if match and not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[match.group(2)] += 1
    cells = sum(counts.values())
    if not cells:
        return ["no kit cells found"]
    share = 100.0 * counts["SL"] / cells
    NOTES.append(f"Vt mix of {cells} cells: LVT {100.0 * counts['L'] / cells:.1f}%, "
                 f"RVT {100.0 * counts['R'] / cells:.1f}%, SLVT {share:.1f}%")
    if share > SLVT_SHARE_MAX:
        return [f"SLVT share {share:.1f}% is over {SLVT_SHARE_MAX}%"]
    return []


def check_layers(config):
    faults = []
    if config.get("MAX_ROUTING_LAYER") != TOP_SIGNAL_LAYER:
        faults.append(f"signals may reach {config.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER} at most")
    if config.get("MIN_ROUTING_LAYER") != "M2":
        faults.append(f"lowest signal layer is {config.get('MIN_ROUTING_LAYER')}, not M2")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--platform", required=True, help="folder of the reduced platform")
    args = parser.parse_args()

    for path in (args.def_file, args.chains, args.config, args.pin_order):
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    layout = Layout(args.def_file, lefs)
    config = settings(args.config)

    results = [
        ("outline", check_outline(layout, config)),
        ("utilization", check_utilization(layout, config)),
        ("macros", check_macros(layout, config)),
        ("pins", check_pins(layout, pin_order(args.pin_order))),
        ("chains", check_chains(layout, chains(args.chains))),
        ("vt", check_vt(layout)),
        ("layers", check_layers(config)),
    ]
    for note in NOTES:
        print(f"note: {note}")
    failed = False
    for name, faults in results:
        if faults:
            failed = True
            for fault in faults:
                print(f"FAIL {name}: {fault}")
        else:
            print(f"pass {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
