#!/usr/bin/env python3
"""Count the hold cells of a final netlist, by where they end.

A hold cell is a cell that the layout added after synthesis and that serves only as
minimum delay. Its name and the step that added it do not matter:
  * every delay cell (the kit's HB family) that synthesis did not write counts, port
    buffers sized down to a delay cell too;
  * a buffer that synthesis did not write counts when it stands in a series chain
    (each net with a single load) together with such a delay cell.
Cells on the clock network are never counted. Each hold cell is classed by the loads at
the end of its chain: scan hops (every load a scan input), output ports, memory inputs,
flop data inputs, or other.
"""

import argparse
import collections
import glob
import os
import re
import sys

CLASSES = ["scan hops", "output ports", "flop data inputs", "memory inputs", "other"]
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.DOTALL)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.MULTILINE)


def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        with open(path) as stream:
            text = stream.read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                directions[(macro, pin.split("[")[0])] = (
                    direction.group(1).upper() if direction else "INPUT",
                    use.group(1).upper() if use else "SIGNAL")
    return directions


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net.strip() for net in expression[1:-1].split(",") if net.strip()]
    return [expression] if expression else []


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            pins[pin] = [net.rstrip() for net in nets_of(expression)]
        instances[name.strip().lstrip("\\")] = (master, pins)
    return ports, instances


def unit_of(name):
    # The back end's units and engines apart, any other unit by its first level
    match = re.match(r"^(u_back\.(?:g_engine\[\d+\]|u_\w+))[./]", name.replace("\\", ""))
    if match:
        return match.group(1)
    return name.split(".", 1)[0] if "." in name else "(top)"


def is_delay_cell(master):
    return master.startswith("HB")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist that the layout started from")
    parser.add_argument("--platform", required=True, help="folder of the reduced platform, for pin directions")
    parser.add_argument("--max", type=int, help="most hold cells allowed")
    parser.add_argument("--list", help="write every hold cell with its class to this file")
    parser.add_argument("--class-max", action="append", default=[], metavar="CLASS=N",
                        help="most hold cells allowed in one class (repeatable)")
    parser.add_argument("--by-unit", action="store_true",
                        help="also count the hold cells of each class by the unit of their first load")
    args = parser.parse_args()

    for path in (args.netlist, args.synth):
        if not os.path.isfile(path):
            print(f"FAIL missing netlist {path}")
            return 1
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    if not lefs:
        print(f"FAIL no LEF files in {args.platform}/lef")
        return 1
    directions = pin_directions(lefs)
    _, synthesized = read_netlist(args.synth)
    ports, instances = read_netlist(args.netlist)
    if not synthesized or not instances:
        print("FAIL no cells read from the netlists")
        return 1

    # Drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    unknown = set()
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if (master, pin) not in directions:
                unknown.add((master, pin))
                continue
            direction, use = directions[(master, pin)]
            for net in nets:
                if direction == "OUTPUT":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin, use))
    if unknown:
        print(f"FAIL pins with no direction in the LEF files, such as {sorted(unknown)[0]}")
        return 1
    for port, direction in ports.items():
        if direction == "output":
            loads[port].append(("PORT", port, "SIGNAL"))

    # The clock network: every net that reaches a clock pin through buffers, inverters and gates
    clock_nets = set()
    pending = [net for net, ends in loads.items() if any(use == "CLOCK" or pin in ("CLK", "clk") for _, pin, use in ends)]
    while pending:
        net = pending.pop()
        if net in clock_nets or net not in driver:
            clock_nets.add(net)
            continue
        clock_nets.add(net)
        name, _ = driver[net]
        master, pins = instances[name]
        if master.startswith(("BUF", "INV", "ICG", "HB")):
            for pin, nets in pins.items():
                if directions[(master, pin)][0] == "INPUT" and pin in ("A", "CLK"):
                    pending.extend(nets)

    # A pin written as .Y(), such as a spare cell's open output, has no net.
    def output_net(name):
        master, pins = instances[name]
        return (pins.get("Y") or [None])[0]

    def input_net(name):
        master, pins = instances[name]
        return (pins.get("A") or [None])[0]

    added = {name for name, (master, _) in instances.items() if name not in synthesized and is_buffer(master)}
    added = {name for name in added if output_net(name) not in clock_nets}

    # Series chains of added buffers and delay cells
    def next_in_chain(name):
        net = output_net(name)
        ends = loads.get(net, [])
        if len(ends) == 1 and ends[0][0] in added:
            return ends[0][0]
        return None

    def previous_in_chain(name):
        net = input_net(name)
        if len(loads.get(net, [])) != 1 or net not in driver:
            return None
        source = driver[net][0]
        return source if source in added else None

    hold = {}
    hold_unit = {}
    seen = set()
    for name in sorted(added):
        if name in seen:
            continue
        first = name
        while previous_in_chain(first) and previous_in_chain(first) != name:
            first = previous_in_chain(first)
        chain = [first]
        while next_in_chain(chain[-1]) and next_in_chain(chain[-1]) not in chain:
            chain.append(next_in_chain(chain[-1]))
        seen.update(chain)
        if not any(is_delay_cell(instances[cell][0]) for cell in chain):
            continue

        # Through any further buffers of the path, such as a port buffer, to the loads
        net = output_net(chain[-1])
        for _ in range(20):
            ends = loads.get(net, [])
            if len(ends) != 1 or ends[0][0] == "PORT" or not is_buffer(instances[ends[0][0]][0]):
                break
            net = output_net(ends[0][0])
        ends = loads.get(net, [])
        masters = [instances[end][0] if end != "PORT" else "PORT" for end, _, _ in ends]
        if any(end == "PORT" for end, _, _ in ends):
            kind = "output ports"
        elif ends and all(pin == "SI" for _, pin, _ in ends):
            kind = "scan hops"
        elif any(master.startswith("fake") for master in masters):
            kind = "memory inputs"
        elif any(pin == "D" and master.startswith(("DFF", "SDF")) for (_, pin, _), master in zip(ends, masters)):
            kind = "flop data inputs"
        else:
            kind = "other"
        unit = unit_of(ends[0][0]) if ends else "(none)"
        for cell in chain:
            hold[cell] = kind
            hold_unit[cell] = unit

    by_class = collections.Counter(hold.values())
    by_master = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", instances[cell][0]) for cell in hold)
    not_counted = len(added) - len(hold)
    print(f"{'class':<20}{'hold cells':>12}")
    for kind in CLASSES:
        print(f"{kind:<20}{by_class[kind]:>12}")
    print(f"{'total':<20}{len(hold):>12}")
    print()
    print("by cell: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    print(f"added buffers outside hold chains (not counted): {not_counted}")
    if args.by_unit:
        by_unit = collections.Counter((hold[cell], hold_unit[cell]) for cell in hold)
        print()
        print(f"{'class':<20}{'unit of the first load':<32}{'hold cells':>12}")
        for (kind, unit), count in sorted(by_unit.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1])):
            print(f"{kind:<20}{unit:<32}{count:>12}")
    if args.list:
        with open(args.list, "w") as stream:
            for cell in sorted(hold):
                stream.write(f"{hold[cell]}\t{instances[cell][0]}\t{cell}\n")

    status = 0
    if args.max is not None and len(hold) > args.max:
        print(f"FAIL {len(hold)} hold cells, over {args.max}")
        status = 1
    elif args.max is not None:
        print(f"pass {len(hold)} hold cells, at most {args.max}")
    for bound in args.class_max:
        kind, _, most = bound.rpartition("=")
        if kind not in CLASSES or not most.isdigit():
            print(f"FAIL class bound {bound!r} names no class of {', '.join(CLASSES)}")
            return 1
        if by_class[kind] > int(most):
            print(f"FAIL {by_class[kind]} hold cells on {kind}, over {most}")
            status = 1
        else:
            print(f"pass {by_class[kind]} hold cells on {kind}, at most {most}")
    return status


if __name__ == "__main__":
    sys.exit(main())
