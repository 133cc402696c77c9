#!/usr/bin/env python3
"""Routing layers and vias whose wires differ between two DEFs of one design."""

import argparse
import collections
import re
import sys


def routes(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"def layers: no NETS section in {path}")
    nets = {}
    for block in re.split(r"\n\s+- ", text[start:end])[1:]:
        segments = [f"{layer} {rest.strip()}" for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)([^\n]*)", block)]
        nets[block.split()[0]] = collections.Counter(segments)
    if not nets:
        sys.exit(f"def layers: no nets read from {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = routes(args.before)
    after = routes(args.after)
    layers = collections.Counter()
    vias = collections.Counter()
    changed = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, collections.Counter())
        new = after.get(name, collections.Counter())
        if old == new:
            continue
        changed.append(name)
        for segment, count in ((old - new) + (new - old)).items():
            layers[segment.split()[0]] += count
            via = re.search(r"\)\s+(Via\w+|TopVia\w+)\s*$", segment)
            if via:
                vias[re.sub(r"_.*", "", via.group(1))] += count

    with open(args.out, "w") as out:
        out.write(f"nets with other wires  {len(changed)}\n")
        for layer, count in sorted(layers.items()):
            out.write(f"segments  {layer:10s} {count}\n")
        for via, count in sorted(vias.items()):
            out.write(f"vias      {via:10s} {count}\n")
        for name in changed:
            out.write(f"net  {name}\n")
    print(open(args.out).read().split("\nnet ")[0])


if __name__ == "__main__":
    main()
