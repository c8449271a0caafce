#!/usr/bin/env python3
"""Write the design file of a patched copy: design.json with its RTL and bench taken from the copy."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--sources", required=True, help="folder that holds the patched rtl/ and tb/")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
root = os.path.dirname(os.path.abspath(args.design))
sources = os.path.relpath(os.path.abspath(args.sources), root)


def patched(name):
    path = os.path.join(sources, name)
    if not os.path.isfile(os.path.join(root, path)):
        raise SystemExit(f"eco_design: {path} is missing from the patched copy")
    return path


design["files"] = [patched(name) for name in design["files"]]
design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]
with open(args.output, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
