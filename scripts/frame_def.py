#!/usr/bin/env python3
"""A final DEF without the instances of the masters given, and without their pins in every net."""

import argparse
import re
import sys

# A release with another memory list cannot read an earlier release's DEF whose components name macros that it has
# no LEF for. What a frozen comparison of ports, pins, pin order and outline reads stays as it is.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--drop-master", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS\n", text, re.M | re.S)
    if not match:
        sys.exit("frame def: no COMPONENTS section")
    declared = int(match.group(1))
    items = re.findall(r"^\s*- .*?;\s*\n", match.group(2), re.M | re.S)
    if len(items) != declared:
        sys.exit(f"frame def: {len(items)} components read of {declared} declared")

    kept = []
    dropped = []
    for item in items:
        name, master = item.split()[1:3]
        if master in args.drop_master:
            dropped.append(name)
        else:
            kept.append(item)
    missing = sorted(set(args.drop_master) - {item.split()[2] for item in items})
    if missing:
        sys.exit(f"frame def: no instance of {' '.join(missing)}")
    components = f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + "END COMPONENTS\n"
    text = text[:match.start()] + components + text[match.end():]

    # The dropped instances' pins leave every net and supply net.
    names = "|".join(re.escape(name) for name in dropped)
    text, joins = re.subn(rf"\( (?:{names}) \S+ \)\s*", "", text)

    with open(args.out, "w") as out:
        out.write(text)
    print(f"frame def: {len(dropped)} instances of {', '.join(args.drop_master)} and {joins} of their net joins "
          f"dropped, {len(kept)} components kept, from {args.def_file}")


if __name__ == "__main__":
    main()
