#!/usr/bin/env python3
# ===========================================================================
# clock_compare.py : skew and insertion of two clock reports side by side
# ===========================================================================
"""Compare the clock report of a layout with that of its reference, corner
by corner, and fail if any domain's earliest or latest arrival or skew,
by level or across the levels, moves by more than the limit, or if a row
is missing from either report.
"""

import argparse
import re
import sys

SECTIONS = ("by domain and level", "across the levels")


def read_report(path):
    rows = {}
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if any(line.startswith(name) for name in SECTIONS):
                section = line.split(" (")[0]
                continue
            if not line.strip():
                section = None
                continue
            if section is None or line.startswith("domain"):
                continue
            words = line.split()
            # domain level(s) sinks earliest latest skew limit result
            if len(words) != 8 or not re.fullmatch(r"\d+", words[2]):
                raise ValueError(f"{path}: unread line in '{section}': {line}")
            rows[(section, words[0], words[1])] = tuple(float(w) for w in words[2:6])
    for name in SECTIONS:
        if not any(key[0] == name for key in rows):
            raise ValueError(f"{path}: no '{name}' section")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", nargs="+", required=True, help="CORNER=REPORT")
    parser.add_argument("--report", nargs="+", required=True, help="CORNER=REPORT")
    parser.add_argument("--limit-ps", type=float, default=1.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    pairs = lambda items: dict(item.split("=", 1) for item in items)
    reference, report = pairs(args.reference), pairs(args.report)
    if sorted(reference) != sorted(report):
        sys.exit("FAIL clock compare: the corners differ")
    failures = []
    lines = []
    for corner in sorted(reference):
        try:
            a = read_report(reference[corner])
            b = read_report(report[corner])
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL clock compare: {error}")
        for key in sorted(set(a) | set(b)):
            if key not in a or key not in b:
                failures.append(f"{corner} {key} is in one report only")
                continue
            if a[key][0] != b[key][0]:
                failures.append(f"{corner} {key}: {int(a[key][0])} sinks against {int(b[key][0])}")
            moves = [b[key][i] - a[key][i] for i in (1, 2, 3)]
            worst = max(abs(m) for m in moves)
            lines.append(f"{corner:3s} {key[0]:20s} {key[1]:8s} {key[2]:20s} earliest {moves[0]:+6.1f} "
                         f"latest {moves[1]:+6.1f} skew {moves[2]:+6.1f} ps")
            if worst > args.limit_ps:
                failures.append(f"{corner} {key[1]} {key[2]}: moves by {worst:.1f} ps")
    with open(args.output, "w") as out:
        out.write("# change against the reference clock report, ps\n" + "\n".join(lines) + "\n")
    if failures:
        for line in failures[:20]:
            print("  " + line)
        sys.exit(f"FAIL clock compare: {len(failures)} rows move by more than {args.limit_ps} ps or differ")
    print(f"ok   clock compare: {len(lines)} rows within {args.limit_ps} ps of the reference")


if __name__ == "__main__":
    main()
