#!/usr/bin/env python3
"""Fail if a netlist, DEF or GDS holds the withdrawn memory fakeram7_256x256."""

import argparse
import sys

WITHDRAWN = b"fakeram7_256x256"


def gds_structure_names(data):
    names = []
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4:
            raise ValueError(f"broken GDS record at byte {position}")
        # STRNAME (0x06) and SNAME (0x12) name a cell and a cell reference.
        if record in (0x06, 0x12):
            names.append(data[position + 4:position + length].rstrip(b"\0"))
        position += length
    return names


def holds_withdrawn(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if path.endswith(".gds"):
        return any(WITHDRAWN in name for name in gds_structure_names(data))
    return WITHDRAWN in data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v), DEF or GDS files")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        if holds_withdrawn(path):
            print(f"FAIL {path}: holds {WITHDRAWN.decode()}")
            failed = True
        else:
            print(f"pass {path}: no {WITHDRAWN.decode()}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
