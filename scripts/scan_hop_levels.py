#!/usr/bin/env python3
"""Hold cells on the scan hops of a final netlist, by how far up the clock tree the two flops' branches part."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return instances, drivers


def read_chains(path):
    chains = collections.defaultdict(list)
    index = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            match = re.match(r"# chain (\d+),", line)
            if match:
                index = int(match.group(1))
            elif line and not line.startswith("#") and not line.startswith("chain ") and index is not None:
                chains[index].append(line.replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain report of the final layout")
    parser.add_argument("--hold-list", required=True, help="list written by hold_cells.py --list")
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist)
    with open(args.hold_list) as stream:
        hold = {line.split()[-1] for line in stream if line.strip()}
    chains = read_chains(args.chains)
    if not chains or not hold:
        sys.exit("FAIL no chains or no hold cells read")

    def scan_input(flop):
        pins = instances[flop][1]
        if "SI" in pins:
            return pins["SI"]
        mux = instances.get(flop + "_scan_mux")
        if mux is None:
            sys.exit(f"FAIL no scan input on {flop}")
        return mux[1]["A2"]

    def tree_path(flop):
        path = []
        net = instances[flop][1]["CLK"]
        while net in drivers and len(path) < 64:
            name = drivers[net]
            path.append(name)
            pins = instances[name][1]
            net = pins.get("A", pins.get("CLK"))
        return path

    def levels(path_a, path_b):
        for index_b, name in enumerate(path_b):
            if name in path_a:
                return max(path_a.index(name), index_b)
        return None

    hops = collections.Counter()
    cells = collections.Counter()
    for flops in chains.values():
        for launch, capture in zip(flops, flops[1:]):
            count = 0
            net = scan_input(capture)
            for _ in range(40):
                name = drivers.get(net)
                if name is None:
                    sys.exit(f"FAIL scan path to {capture} does not reach {launch}")
                if name == launch:
                    break
                count += name in hold
                net = instances[name][1].get("A")
            else:
                sys.exit(f"FAIL scan path to {capture} does not reach {launch}")
            path_launch = tree_path(launch)
            path_capture = tree_path(capture)
            key = 0 if path_launch[:1] == path_capture[:1] else levels(path_launch, path_capture)
            hops[key] += 1
            cells[key] += count

    print("tree levels to the branch point   hops   hold cells")
    for key in sorted(hops, key=lambda value: (value is None, value)):
        label = "same leaf" if key == 0 else ("none" if key is None else str(key))
        print(f"{label:>31}  {hops[key]:>5}  {cells[key]:>11}")
    print(f"{'total':>31}  {sum(hops.values()):>5}  {sum(cells.values()):>11}")


if __name__ == "__main__":
    main()
