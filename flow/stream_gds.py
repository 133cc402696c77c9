"""Stream the routed DEF to GDS with the layouts of the kit's cells and SRAMs, and check that the wiring's vias
came along."""

import argparse
import collections
import re
import sys

import klayout.db as db


def def_via_uses(path):
    """Vias placed in the routing of the DEF's regular nets, by name."""
    uses = collections.Counter()
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                for token in re.findall(r"\)\s+([A-Za-z_][\w]*)", line):
                    if token not in ("NEW", "ROUTED", "FIXED", "COVER", "SHAPE", "RECT", "MASK", "VIRTUAL"):
                        uses[token] += 1
    return uses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's DEF to GDS layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole: a technology file's own relative paths would count from the DEF's folder, and the
    # vias would be lost with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        sys.exit(f"cells without a layout: {', '.join(sorted(ghosts)[:10])}")

    # Signal vias in the GDS, whose cells the reader names VIA_ and the via, against those the DEF places
    wanted = def_via_uses(args.def_file)
    found = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_") and name[4:] in wanted:
            found[name[4:]] += instance.size()
    missing = {name: count - found[name] for name, count in wanted.items() if found[name] < count}
    print(f"signal vias: {sum(wanted.values())} placed in the DEF, {sum(found.values())} in the GDS")
    if missing:
        sys.exit("vias lost in the stream-out: " + ", ".join(f"{name} {count}" for name, count in missing.items()))

    layout.write(args.out)


if __name__ == "__main__":
    main()
