#!/usr/bin/env python3
"""Hand-off views' worst slacks against the sign-off run of the same layout"""

import argparse
import hashlib
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("slacks", nargs="+")
    args = parser.parse_args()

    report = json.load(open(args.report))
    digest = hashlib.sha256(open(args.layout, "rb").read()).hexdigest()
    judged = [name for name, value in report["inputs"].items() if name.endswith(".def") and value == digest]
    if not judged:
        sys.exit(f"compare_slack: {args.report} is not the sign-off run of {args.layout}")
    figures = report["figures"]
    failed = False
    print(f"{'mode':6} {'corner':6} {'check':6} {'views (ps)':>11} {'sign-off (ps)':>14} {'difference':>11}")
    for path in args.slacks:
        match = re.fullmatch(r"slack_(\w+)_(\w+)\.txt", os.path.basename(path))
        if not match:
            sys.exit(f"compare_slack: {path} is not named slack_MODE_CORNER.txt")
        mode, corner = match.groups()
        found = dict(re.findall(r"^worst slack (max|min) (-?[\d.]+)$", open(path).read(), re.M))
        for side, check in (("max", "setup"), ("min", "hold")):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if side not in found or key not in figures:
                print(f"{mode:6} {corner:6} {check:6} missing {'in ' + path if side not in found else key}")
                failed = True
                continue
            views = float(found[side])
            signoff = figures[key] * 1000
            difference = views - signoff
            verdict = "" if abs(difference) <= args.tolerance else "  FAIL"
            failed |= bool(verdict)
            print(f"{mode:6} {corner:6} {check:6} {views:11.2f} {signoff:14.2f} {difference:+11.2f}{verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
