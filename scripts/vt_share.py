#!/usr/bin/env python3
# ===========================================================================
# vt_share.py : threshold-voltage share of a placed netlist
# ===========================================================================
"""Count the standard cells of a netlist by threshold flavour and fail when
the SLVT share is over the limit. Taps, fill and decap cells are left out,
because they carry no logic. A netlist without any counted cell fails."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s+\\?[^\s(]+\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.IGNORECASE)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or PHYSICAL.match(match.group(1)):
                continue
            counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="limit in percent")
    args = parser.parse_args()

    failed = False
    for path in args.netlist:
        try:
            counts = count(path)
        except OSError as error:
            print(f"vt_share FAIL {path}: {error}")
            failed = True
            continue
        total = sum(counts.values())
        if total == 0:
            print(f"vt_share FAIL {path}: no standard cell found")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / total
        verdict = "ok  " if share <= args.max_slvt else "FAIL"
        failed |= share > args.max_slvt
        print(f"vt_share {verdict} {path}: {total} cells, RVT {counts['RVT']}, LVT {counts['LVT']}, "
              f"SLVT {counts['SLVT']} ({share:.1f}% against {args.max_slvt:.0f}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
