#!/usr/bin/env python3
"""List the spare cells of a final layout for the hand-off and check their number and reach.

Reads the final DEF, writes one line per spare cell (name, cell, x and y in um,
orientation), and prints the clusters, the cells by type and the largest distance from
any point of the standard-cell area to the nearest cluster. Exits 1 if there are too few
spare cells or a point lies too far from every cluster.
"""

import argparse
import collections
import os
import re
import sys

import numpy

TIE_CELL = re.compile(r"^TIE(HI|LO)")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("no UNITS line")
    dbu = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.MULTILINE):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        if count_y != 1:
            raise ValueError(f"row at {x} {y} is {count_y} rows high")
        rows.append((x / dbu, y / dbu, (x + count_x * step_x) / dbu))
    if not rows:
        raise ValueError("no rows")

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.DOTALL)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = (master, (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)) if place else None)

    pins_of = collections.defaultdict(list)
    members = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.DOTALL)
        if not match:
            continue
        net, body = match.groups()
        members[net] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        for instance, pin in members[net]:
            pins_of[instance].append((pin, net))

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    for entry in (match.group(1).split(";") if match else []):
        rect = re.search(r"- PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.DOTALL)
        if rect:
            blockages.append(tuple(int(value) / dbu for value in rect.groups()))
    return rows, components, pins_of, members, blockages


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--out", help="inventory file to write")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--min-cells", type=int, default=565, help="fewest spare cells, tie cells not counted")
    parser.add_argument("--max-distance", type=float, default=20.0, help="largest distance in um to the nearest cluster")
    parser.add_argument("--step", type=float, default=0.25, help="pitch in um of the points of the standard-cell area")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        print(f"FAIL missing DEF {args.def_file}")
        return 1
    try:
        rows, components, pins_of, members, blockages = read_def(args.def_file)
    except ValueError as error:
        print(f"FAIL {args.def_file}: {error}")
        return 1

    # Spare cells and their clusters (prefix, grid column, grid row)
    cluster_name = re.compile(rf"^{re.escape(args.prefix)}(\d+)_(\d+)_")
    spares = {}
    faults = []
    for name, (master, place) in components.items():
        match = cluster_name.match(unescape(name))
        if not unescape(name).startswith(args.prefix):
            continue
        if not match:
            faults.append(f"{name} has the spare prefix but no cluster in its name")
            continue
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        spares[name] = (master, place, (int(match.group(1)), int(match.group(2))))

    # A spare is free while every net on it, but the flop's clock, comes from a spare tie
    # cell. A tie cell is free while it drives spare cells alone.
    def is_spare_tie(instance):
        return instance in spares and TIE_CELL.match(spares[instance][0])

    def free(name):
        for pin, net in pins_of.get(name, []):
            others = [(instance, other) for instance, other in members[net] if instance != name]
            if is_spare_tie(name):
                if any(instance not in spares for instance, _ in others):
                    return False
            elif pin != "CLK" and others and not any(is_spare_tie(instance) for instance, _ in others):
                return False
        return True

    status = {name: "free" if free(name) else "used" for name in spares}
    gates = [name for name in spares if not is_spare_tie(name)]
    free_gates = [name for name in gates if status[name] == "free"]
    ties = [name for name in spares if is_spare_tie(name)]

    if args.out:
        with open(args.out, "w") as stream:
            stream.write(f"# Spare cells of {os.path.basename(args.def_file)}, written by scripts/spare_inventory.py\n")
            stream.write("# name\tcell\tx (um)\ty (um)\torientation\tstatus\n")
            for name in sorted(spares, key=lambda name: (spares[name][2], unescape(name))):
                master, (x, y, orient), _ = spares[name]
                stream.write(f"{unescape(name)}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{status[name]}\n")

    # Cluster positions: the mean of their free gates' placement points
    points = collections.defaultdict(list)
    for name in free_gates:
        _, (x, y, _), cluster = spares[name]
        points[cluster].append((x, y))
    clusters = {cluster: numpy.mean(numpy.array(found), axis=0) for cluster, found in points.items()}

    print(f"spare clusters: {len(clusters)}")
    by_master = collections.Counter(spares[name][0] for name in free_gates)
    for master, count in sorted(by_master.items()):
        print(f"  {master:<24}{count:>6}")
    print(f"  {'spare cells':<24}{len(free_gates):>6}")
    print(f"  {'tie cells':<24}{len(ties):>6}")
    used = [name for name in spares if status[name] == "used"]
    if used:
        print(f"  {'in use, not counted':<24}{len(used):>6}")

    if not clusters:
        faults.append(f"no free spare cells under the prefix {args.prefix}")
    else:
        # Points of the standard-cell area: inside a row, which stops at the macros' halos,
        # and outside the placement blockages (the pin channels).
        heights = sorted({round(b - a, 4) for a, b in zip(sorted({row[1] for row in rows}), sorted({row[1] for row in rows})[1:])})
        row_height = heights[0] if heights else 0.27
        x0 = min(row[0] for row in rows)
        x1 = max(row[2] for row in rows)
        y0 = min(row[1] for row in rows)
        y1 = max(row[1] for row in rows) + row_height
        xs = numpy.arange(x0 + args.step / 2, x1, args.step)
        ys = numpy.arange(y0 + args.step / 2, y1, args.step)
        area = numpy.zeros((len(ys), len(xs)), dtype=bool)
        for row_x0, row_y, row_x1 in rows:
            inside_y = (ys >= row_y) & (ys < row_y + row_height)
            inside_x = (xs >= row_x0) & (xs <= row_x1)
            area[numpy.ix_(inside_y, inside_x)] = True
        channels = numpy.zeros_like(area)
        for bx0, by0, bx1, by1 in blockages:
            channels[numpy.ix_((ys > by0) & (ys < by1), (xs > bx0) & (xs < bx1))] = True
        centres = numpy.array(list(clusters.values()))

        def nearest(mask):
            grid_y, grid_x = numpy.nonzero(mask)
            if len(grid_x) == 0:
                return 0.0, None
            px, py = xs[grid_x], ys[grid_y]
            best = numpy.full(len(px), numpy.inf)
            for cx, cy in centres:
                best = numpy.minimum(best, numpy.hypot(px - cx, py - cy))
            worst = int(numpy.argmax(best))
            return float(best[worst]), (float(px[worst]), float(py[worst]))

        distance, where = nearest(area & ~channels)
        if where is None:
            faults.append("no standard-cell area found in the rows")
        else:
            print(f"largest distance to a cluster: {distance:.2f} um, at {where[0]:.2f}, {where[1]:.2f} "
                  f"(points every {args.step} um, {int((area & ~channels).sum())} of them)")
            if distance > args.max_distance:
                faults.append(f"{where[0]:.2f}, {where[1]:.2f} is {distance:.2f} um from the nearest cluster, over {args.max_distance}")
        channel_distance, channel_where = nearest(area & channels)
        if channel_where:
            print(f"note: in the pin channels, which are not held to the limit, up to {channel_distance:.2f} um "
                  f"(at {channel_where[0]:.2f}, {channel_where[1]:.2f})")
    if len(free_gates) < args.min_cells:
        faults.append(f"{len(free_gates)} spare cells, under {args.min_cells}")

    for fault in faults:
        print(f"FAIL {fault}")
    if not faults:
        print(f"pass {len(free_gates)} spare cells, at least {args.min_cells}; every point within {args.max_distance} um of a cluster")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
