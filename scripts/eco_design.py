#!/usr/bin/env python3
"""Design description of the ECO copy: every source path moved under the copy's folder."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="patched design.json inside the copy")
parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    target = os.path.join(args.prefix, path)
    if not os.path.exists(target):
        sys.exit(f"eco design: {target} is missing from the copy")
    return target


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(args.out, "w"), indent=2)
print(f"eco design: {len(design['files'])} RTL files, {len(design['bench']['files'])} bench files under {args.prefix}")
