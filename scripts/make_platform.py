#!/usr/bin/env python3
"""Copy the installed ASAP7 platform without the withdrawn fakeram7_256x256 views."""

import argparse
import os
import shutil
import sys

WITHDRAWN = "fakeram7_256x256"


def withdrawn_view(name):
    return name.split(".")[0] == WITHDRAWN


def copy_platform(source, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    left_out = []
    for root, folders, files in os.walk(source):
        relative = os.path.relpath(root, source)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in sorted(files):
            path = os.path.join(root, name)
            if withdrawn_view(name):
                left_out.append(os.path.normpath(os.path.join(relative, name)))
                continue
            shutil.copy2(path, os.path.join(target, relative, name), follow_symlinks=True)
    return left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="installed platform folder")
    parser.add_argument("target", help="folder of the reduced copy")
    args = parser.parse_args()

    left_out = copy_platform(args.source, args.target)
    if not left_out:
        print(f"error: no {WITHDRAWN} view found under {args.source}", file=sys.stderr)
        return 1
    for path in left_out:
        print(f"left out {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
