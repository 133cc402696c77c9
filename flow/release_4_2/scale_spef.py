"""Write a corner's SPEF from the extracted one, with every capacitance scaled by the corner's factor."""

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    section = None
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * args.scale:.6g}\n"
            elif fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * args.scale:.6g}"
                line = " ".join(fields) + "\n"
            target.write(line)


if __name__ == "__main__":
    main()
