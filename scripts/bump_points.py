#!/usr/bin/env python3
# ===========================================================================
# bump_points.py : supply feed points of the top from its DEF
# ===========================================================================

import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for x0, y0, x1, y1 in re.findall(
                r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            if x1 in ("*", x0):
                straps.setdefault(net, set()).add(int(x0))
    return units, die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--edge", type=float, default=20.0)
    args = parser.parse_args()

    units, die, straps = read_def(args.def_file)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_points.py: no vertical M9 straps on {net} in {args.def_file}")

    # Bump rows at the pitch, centred on the die, none nearer an edge than EDGE
    height = (die[3] - die[1]) / units
    rows = int((height - 2 * args.edge) // args.pitch) + 1
    first = (height - (rows - 1) * args.pitch) / 2
    heights = [round(first + row * args.pitch, 3) for row in range(rows)]

    print(f"# Written by scripts/bump_points.py from {args.def_file}")
    print("[power]")
    for net in ("VDD", "VSS"):
        columns = sorted(x / units for x in straps[net])
        points = [f'["M9", {x:.3f}, {y:.3f}]' for y in heights for x in columns]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("    " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
