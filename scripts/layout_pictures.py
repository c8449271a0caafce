#!/usr/bin/env python3
"""Draw the unit map and the routed picture of a final layout from its DEF."""

import argparse
import collections
import os
import re
import sys
import time

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")

import klayout.db as db
import klayout.lay as lay

# Units by instance prefix, first match wins
UNITS = [
    ("input", "input, ZC sequence, multiplier", 0xE15759, ("u_input.",)),
    ("ifft", "IFFT", 0xF28E2B, ("u_ifft.",)),
    ("chan", "channel store read path", 0x59A14F, ("u_back.u_chan.",)),
    ("back", "window engines, result writer", 0x4E79A7, ("u_back.",)),
    ("regs", "register block", 0xB07AA1, ("u_regs.", "u_frontend.")),
]
NEUTRAL = ("other", "clock tree, buffers, resets", 0xA8A8A8)

# The engine map: the tap path and each window engine on its own
ENGINE_COLOURS = [0xE15759, 0xF28E2B, 0xEDC948, 0x59A14F, 0x76B7B2, 0xB07AA1, 0xFF9DA7, 0x9C755F]
TAP_UNITS = [
    ("reorder", "IFFT reorder output", 0x4E79A7, ("u_ifft.u_reorder.",)),
    ("power", "tap power", 0x1B3A5C, ("u_back.u_power.",)),
]
REST_UNITS = [
    ("back", "other back-end units", 0xC9D6E8, ("u_back.",)),
    ("rest", "front end, IFFT, registers", 0xE4E4E4, ("u_",)),
]


def engine_units(count):
    engines = [(f"engine{index}", f"engine {index}", ENGINE_COLOURS[index % len(ENGINE_COLOURS)],
                (f"u_back.g_engine\\[{index}\\].", f"u_back.g_engine[{index}]."))
               for index in range(count)]
    return TAP_UNITS + engines + REST_UNITS
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VOTED = re.compile(r"^(_\d+_|remap\d+)$")

MEMORIES = [
    (r"^u_back\.u_chan\.g_memory", "channel store"),
    (r"^u_back\.u_writer\.u_results", "per-user results"),
    (r"^u_ifft\.u_reorder", "IFFT reorder"),
    (r"^u_ifft\.u_stage_\d+\.", "IFFT feedback"),
    (r"^u_regs\.u_cfg_ram", "user configuration"),
    (r"^u_regs\.u_sine_ram", "sine table"),
]

PIN_GROUPS = [
    (r"^s_axis_", "s_axis_*"),
    (r"^chan_", "chan_*"),
    (r"^res_", "res_*"),
    (r"^(reg_|clk_reg|rst_reg_n)", "reg_*, clk_reg, rst_reg_n"),
    (r"^(scan_|clk_core|rst_core_n)", "scan_*, clk_core, rst_core_n"),
]

WIRE_COLOURS = {"M2": 0xB4B4B4, "M3": 0x8C8C8C, "M4": 0x4292C6, "M5": 0x08519C,
                "M6": 0x41AB5D, "M7": 0x006D2C}
CLOCK_COLOUR = 0xCC0077
VOTE_FANOUT = 12
CHARACTER_WIDTH = 0.82


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, blocks


def statements(lines):
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(token)


def points_after(tokens, start):
    points = []
    index = start
    last = (None, None)
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        x, y = tokens[index + 1], tokens[index + 2]
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
        index = close + 1
    return points, index


def read_def(path):
    design = {"components": {}, "pins": {}, "connections": [], "wires": []}
    section = None
    body = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]),
                                     max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    for key in ("name", "units", "die"):
        if key not in design:
            sys.exit(f"layout_pictures: no {key.upper()} in {path}")
    return design


def parse_section(design, section, body):
    for tokens in statements(body):
        if not tokens or tokens[0] != "-":
            sys.exit(f"layout_pictures: unparsed {section} statement: {' '.join(tokens[:8])}")
        if section == "COMPONENTS":
            placed = [i for i, t in enumerate(tokens) if t in ("PLACED", "FIXED")]
            if not placed:
                continue
            (point,), after = points_after(tokens, placed[0] + 1)
            design["components"][tokens[1]] = (tokens[2], point, tokens[after])
        elif section == "PINS":
            placed = [i for i, t in enumerate(tokens) if t in ("PLACED", "FIXED")]
            if placed and "POWER" not in tokens and "GROUND" not in tokens:
                design["pins"][tokens[1]] = points_after(tokens, placed[0] + 1)[0][0]
        else:
            parse_net(design, tokens)


def parse_net(design, tokens):
    name = tokens[1]
    index = 2
    members = []
    while index < len(tokens) and tokens[index] == "(":
        if tokens[index + 1] != "PIN":
            members.append((tokens[index + 1], tokens[index + 2]))
        index = tokens.index(")", index) + 1
    design["connections"].append(members)
    clock = "CLOCK" in tokens and tokens[tokens.index("CLOCK") - 1] == "USE"
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if tokens[index] == "TAPER" else 2
        points, index = points_after(tokens, index)
        if not points:
            sys.exit(f"layout_pictures: unparsed route of net {name} on {layer}")
        for start, end in zip(points, points[1:]):
            design["wires"].append((layer, clock, start, end))


def unit_of(name):
    for unit, _, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def classify(design):
    cells = {}
    for name, (master, _, _) in design["components"].items():
        if PHYSICAL.match(master) or master in design["blocks"]:
            continue
        cells[name] = unit_of(name)

    # Synthesis left most gates unnamed and the flow renamed the gates it remapped, so
    # these take the unit of the cells they share nets with.
    neighbours = collections.defaultdict(set)
    for members in design["connections"]:
        if 2 <= len(members) <= VOTE_FANOUT:
            names = [member for member, pin in members if pin not in ("SI", "SE")]
            for name in names:
                neighbours[name].update(names)
    voted = {name: unit for name, unit in cells.items() if unit}
    rounds = 0
    while True:
        found = {}
        for name, unit in cells.items():
            if unit or name in voted:
                continue
            votes = collections.Counter(voted[other] for other in neighbours[name] if other in voted)
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            break
        voted.update(found)
        rounds += 1
    for name in cells:
        if cells[name] is None and VOTED.match(name) and name in voted:
            cells[name] = voted[name]
    return {name: unit or NEUTRAL[0] for name, unit in cells.items()}, rounds


def placed_box(design, name, scale):
    master, (x, y), orient = design["components"][name]
    width, height = design["sizes"][master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x * scale, y * scale, x * scale + round(width * 1000), y * scale + round(height * 1000))


def label(shapes, text, x, y, size, halign=db.HAlign.HAlignCenter,
          valign=db.VAlign.VAlignCenter, vertical=False):
    rotation = db.Trans.R90 if vertical else db.Trans.R0
    item = db.Text(text, db.Trans(rotation, x, y), round(size), -1)
    item.halign = halign
    item.valign = valign
    shapes.insert(item)


class Picture:
    def __init__(self, design):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(design["name"])
        self.styles = []

    def layer(self, colour, fill=True, width=1, base=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, fill, width, base))
        return self.top.shapes(index)

    def save(self, path, width, box):
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-font", "2"), ("apply-text-trans", "true"),
                           ("text-lazy-rendering", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, fill, line_width, _ in reversed(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0 if fill else 1
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * box.height() / box.width())
        target = box.to_dtype(self.layout.dbu)

        # Text strokes get the line width of the whole image, so cells and wires are drawn
        # apart with sub-pixel lines and the labels are pasted over them at full width.
        image = self.render(view, True, width, height, 1, 3, target)
        labels = self.render(view, False, width, height, 0, 2, target)
        blank = lay.PixelBuffer(width, height)
        blank.fill(0xFFFFFFFF)
        image.patch(blank.diff(labels))
        image.write_png(path)

    def render(self, view, base, width, height, line_width, oversampling, target):
        for node, style in zip(view.each_layer(), reversed(self.styles)):
            node.visible = style[4] == base
        return view.get_pixels_with_options(width, height, line_width, oversampling, 0, target)


def faded(colour, amount):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * amount) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def text_width(text, size):
    return CHARACTER_WIDTH * size * max(len(line) for line in text.split("\n"))


def draw_memories(design, shapes, texts, size):
    scale = 1000 // design["units"]
    for name, (master, _, _) in design["components"].items():
        if master not in design["blocks"]:
            continue
        function = next((text for pattern, text in MEMORIES if re.match(pattern, name)), master)
        if function == "IFFT feedback":
            function = "feedback " + re.search(r"\d+x\d+", master).group(0)
        box = placed_box(design, name, scale)
        shapes.insert(box)

        vertical = box.height() > box.width()
        along, across = (box.height(), box.width()) if vertical else (box.width(), box.height())
        fits = []
        for text in (function, function.replace(" ", "\n", 1)):
            lines = text.count("\n") + 1
            fit = min(size, 0.9 * along / text_width(text, 1), 0.8 * across / (1.3 * lines))
            fits.append((fit, text))
        fit, text = max(fits)
        if fit >= 0.7 * size:
            label(texts, text, box.center().x, box.center().y, fit, vertical=vertical)
        else:
            label(texts, fits[1][1], box.left, box.top + 0.3 * size, 0.8 * size,
                  db.HAlign.HAlignLeft, db.VAlign.VAlignBottom)


def draw_pins(design, shapes, texts, size):
    scale = 1000 // design["units"]
    x0, y0, x1, y1 = (value * scale for value in design["die"])
    tick = 0.5 * size
    gap = tick + 0.3 * size
    for pattern, text in PIN_GROUPS:
        members = [point for name, point in design["pins"].items() if re.match(pattern, name)]
        if not members:
            sys.exit(f"layout_pictures: no pins for group {text}")
        edges = collections.defaultdict(list)
        for x, y in members:
            x, y = x * scale, y * scale
            edge = min((x - x0, "W"), (x1 - x, "E"), (y - y0, "S"), (y1 - y, "N"))[1]
            edges[edge].append((x, y))
            if edge in "WE":
                left = x0 - tick if edge == "W" else x1
                shapes.insert(db.Box(left, y - 150, left + tick, y + 150))
            else:
                bottom = y0 - tick if edge == "S" else y1
                shapes.insert(db.Box(x - 150, bottom, x + 150, bottom + tick))
        for edge, points in edges.items():
            middle_x = sum(point[0] for point in points) // len(points)
            middle_y = sum(point[1] for point in points) // len(points)
            if edge == "W":
                label(texts, text, x0 - gap, middle_y, size, db.HAlign.HAlignRight)
            elif edge == "E":
                label(texts, text, x1 + gap, middle_y, size, db.HAlign.HAlignLeft)
            elif edge == "S":
                label(texts, text, middle_x, y0 - gap, size, valign=db.VAlign.VAlignTop)
            else:
                label(texts, text, middle_x, y1 + gap, size, valign=db.VAlign.VAlignBottom)


def draw_legend(picture, texts, rows, left, right, top, size):
    for entries in rows:
        x = left
        for colour, text in entries:
            step = round(3.2 * size + text_width(text, size))
            if x + step > right and x > left:
                x = left
                top -= round(1.8 * size)
            picture.layer(colour).insert(db.Box(x, top - round(size), x + round(size), top))
            label(texts, text, x + round(1.5 * size), top - round(size / 2), size, db.HAlign.HAlignLeft)
            x += step
        top -= round(1.8 * size)
    return top


def draw(design, classes, path, width, routed):
    scale = 1000 // design["units"]
    x0, y0, x1, y1 = (value * scale for value in design["die"])
    picture = Picture(design)
    size = round((2.0 if routed else 3.0) * 1000)
    fade = 0.35 if routed else 0.0

    # Drawing order, top first
    texts = picture.layer(0x202020)
    pins = picture.layer(0x202020)
    memories = picture.layer(0x303030, fill=False, width=2)
    clock = picture.layer(CLOCK_COLOUR, width=2, base=True)
    wires = {layer: picture.layer(colour, base=True) for layer, colour in reversed(WIRE_COLOURS.items())}
    unit_colours = [(unit, text, colour) for unit, text, colour, _ in UNITS] + [NEUTRAL]
    cells = {unit: picture.layer(faded(colour, fade), base=True) for unit, _, colour in unit_colours}
    picture.layer(0x000000, fill=False, width=2).insert(db.Box(x0, y0, x1, y1))

    for name, unit in classes.items():
        cells[unit].insert(placed_box(design, name, scale))
    draw_memories(design, memories, texts, size)
    draw_pins(design, pins, texts, size)

    # Signal routing, no supply nets
    if routed:
        for layer, is_clock, (ax, ay), (bx, by) in design["wires"]:
            if layer in wires:
                target = clock if is_clock else wires[layer]
                target.insert(db.Box(min(ax, bx) * scale, min(ay, by) * scale,
                                     max(ax, bx) * scale, max(ay, by) * scale))

    margin = round(12 * size)
    legend = [[(faded(colour, fade), text) for _, text, colour in unit_colours]]
    if routed:
        legend.append([(colour, layer) for layer, colour in WIRE_COLOURS.items()] + [(CLOCK_COLOUR, "clock nets")])
    bottom = draw_legend(picture, texts, legend, x0 - margin + size, x1 + margin, y0 - 3 * size, size)
    picture.save(path, width, db.Box(x0 - margin, bottom, x1 + margin, y1 + 3 * size))


# Routed wire over track length in square tiles, all signal layers together: a map of
# where the routes crowd, from the routed DEF alone
TRACK_PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
CONGESTION_TILE_UM = 5.0
CONGESTION_STEPS = [(0.15, 0xF7FBFF), (0.25, 0xC6DBEF), (0.35, 0x6BAED6), (0.45, 0xFDAE6B),
                    (0.55, 0xF16913), (1.01, 0xA50F15)]


def wire_usage(design):
    scale = design["units"]
    tile = CONGESTION_TILE_UM * scale
    usage = collections.Counter()
    for layer, _, (ax, ay), (bx, by) in design["wires"]:
        if layer not in TRACK_PITCH_UM:
            continue
        # split each segment at the tile edges
        if ay == by:
            low, high = sorted((ax, bx))
            while low < high:
                edge = min(high, (low // tile + 1) * tile)
                usage[(int(low // tile), int(ay // tile))] += (edge - low) / scale
                low = edge
        else:
            low, high = sorted((ay, by))
            while low < high:
                edge = min(high, (low // tile + 1) * tile)
                usage[(int(ax // tile), int(low // tile))] += (edge - low) / scale
                low = edge
    capacity = sum(CONGESTION_TILE_UM / pitch for pitch in TRACK_PITCH_UM.values()) * CONGESTION_TILE_UM
    return {key: length / capacity for key, length in usage.items()}


def draw_congestion(design, path, width, window):
    scale = 1000 // design["units"]
    x0, y0, x1, y1 = (value * scale for value in design["die"])
    picture = Picture(design)
    size = 3000
    texts = picture.layer(0x202020)
    memories = picture.layer(0x303030, fill=False, width=2)
    steps = [(bound, picture.layer(colour, base=True)) for bound, colour in CONGESTION_STEPS]
    picture.layer(0x000000, fill=False, width=2).insert(db.Box(x0, y0, x1, y1))
    tile = round(CONGESTION_TILE_UM * 1000)
    usage = wire_usage(design)
    for (column, row), share in usage.items():
        layer = next(shapes for bound, shapes in steps if share < bound)
        layer.insert(db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
    draw_memories(design, memories, texts, size)
    if window:
        wx0, wy0, wx1, wy1 = (round(value * 1000) for value in window)
        picture.layer(0x000000, fill=False, width=3).insert(db.Box(wx0, wy0, wx1, wy1))
    low = 0.0
    legend = []
    for bound, colour in CONGESTION_STEPS:
        legend.append((colour, f"{100 * low:.0f}-{100 * bound:.0f}%" if bound < 1 else f"over {100 * low:.0f}%"))
        low = bound
    margin = round(12 * size)
    bottom = draw_legend(picture, texts, [legend], x0 - margin + size, x1 + margin, y0 - 3 * size, size)
    picture.save(path, width, db.Box(x0 - margin, bottom, x1 + margin, y1 + 3 * size))

    shares = sorted(usage.values())
    print(f"congestion: {len(shares)} tiles of {CONGESTION_TILE_UM:g} um, routed wire over track length "
          f"median {100 * shares[len(shares) // 2]:.1f}%, 95th percentile {100 * shares[int(0.95 * len(shares))]:.1f}%, "
          f"highest {100 * shares[-1]:.1f}%")
    if window:
        inside = [share for (column, row), share in usage.items()
                  if window[0] <= (column + 0.5) * CONGESTION_TILE_UM <= window[2]
                  and window[1] <= (row + 0.5) * CONGESTION_TILE_UM <= window[3]]
        inside.sort()
        print(f"congestion in {window}: {len(inside)} tiles, mean {100 * sum(inside) / len(inside):.1f}%, "
              f"95th percentile {100 * inside[int(0.95 * len(inside))]:.1f}%, highest {100 * inside[-1]:.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Pictures of a final layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--small")
    parser.add_argument("--routed")
    parser.add_argument("--engine-map", help="a small picture with the tap path and each engine in its own colour")
    parser.add_argument("--engines", type=int, default=4, help="engines in the engine map")
    parser.add_argument("--congestion", help="a map of routed wire over track length, from a routed DEF")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="a box (um) outlined on the congestion map, with its own figures")
    parser.add_argument("--small-width", type=int, default=900)
    parser.add_argument("--routed-width", type=int, default=1600)
    args = parser.parse_args()

    start = time.time()
    design = read_def(args.def_path)
    design["sizes"], design["blocks"] = read_lef_sizes(args.lef)
    missing = {master for master, _, _ in design["components"].values()} - set(design["sizes"])
    if missing:
        sys.exit(f"layout_pictures: no LEF size for {', '.join(sorted(missing))}")
    classes, rounds = classify(design)
    print(f"read {len(design['components'])} components, {len(design['wires'])} wire segments "
          f"in {time.time() - start:.1f} s")

    named = collections.Counter(classes[name] for name in classes if not VOTED.match(name))
    voted = collections.Counter(classes[name] for name in classes if VOTED.match(name))
    print(f"{'class':8} {'named':>7} {'by nets':>8} {'total':>7}")
    for unit in [unit for unit, _, _, _ in UNITS] + [NEUTRAL[0]]:
        print(f"{unit:8} {named[unit]:7d} {voted[unit]:8d} {named[unit] + voted[unit]:7d}")
    print(f"unnamed cells took their unit from neighbours over {rounds} rounds")

    if args.small:
        draw(design, classes, args.small, args.small_width, routed=False)
    if args.routed:
        draw(design, classes, args.routed, args.routed_width, routed=True)
    if args.congestion:
        draw_congestion(design, args.congestion, args.small_width, args.window)
    if args.engine_map:
        UNITS[:] = engine_units(args.engines)
        classes, _ = classify(design)
        counts = collections.Counter(classes.values())
        for unit, text, _, _ in UNITS:
            print(f"engine map: {text:28} {counts[unit]:6d} cells")
        missing = [text for unit, text, _, _ in UNITS if unit.startswith("engine") and counts[unit] == 0]
        if missing:
            sys.exit(f"layout_pictures: no cells for {', '.join(missing)}")
        draw(design, classes, args.engine_map, args.small_width, routed=False)
    print(f"wrote the pictures in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
