#!/usr/bin/env python3
# ===========================================================================
# lib_arcs.py : arc-by-arc comparison of two Liberty timing views
# ===========================================================================
"""Compare every timing arc of a block's Liberty view with a reference view
of the same block and fail if any table value moves by more than the
limit.

An arc is a pin's timing group, named by the pin, its related pin, timing
type and sense; its tables are the delays, transitions and constraints
(cell_rise, cell_fall, rise_transition, fall_transition,
rise_constraint, fall_constraint). Both views must hold the same arcs
with tables of the same shape; a missing or extra arc, or a table that
cannot be read, fails.

A clock pin's minimum period and minimum pulse width are no arcs between
pins: the first is the clock period less the block's worst internal setup
slack, and the second the largest pulse width that its registers need.
With --clock-limits they are held to their own bounds instead (the
minimum period to the period less a setup floor, the pulse width to half
the period less the same floor) and reported beside the arcs.
"""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def blocks(text, keyword):
    """(argument, body) of each group 'keyword (argument) { body }'"""
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("{", position)
            close = text.find("}", position)
            if close < 0:
                raise ValueError(f"unbalanced group {keyword} ({match.group(1)})")
            if 0 <= brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]+)\"?\s*;", body)
    return match.group(1).strip() if match else ""


def read_arcs(path):
    with open(path) as handle:
        text = handle.read()
    cells = list(blocks(text, "cell"))
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    arcs = {}
    for pin, body in blocks(cells[0][1], "pin"):
        for _, timing in blocks(body, "timing"):
            key = (pin, attribute(timing, "related_pin"), attribute(timing, "timing_type") or "combinational",
                   attribute(timing, "timing_sense"))
            tables = {}
            for table in TABLES:
                for _, table_body in blocks(timing, table):
                    values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                    if not values:
                        raise ValueError(f"{path}: {key} {table} has no values")
                    numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values.group(1))]
                    tables[table] = numbers
            if key in arcs:
                key = key + (str(len([k for k in arcs if k[:4] == key])),)
            arcs[key] = tables
    if not arcs:
        raise ValueError(f"{path}: no timing arcs")
    unit = re.search(r"time_unit\s*:\s*\"1([a-z]+)\"", text)
    scale = {"ns": 1000.0, "ps": 1.0}.get(unit.group(1) if unit else "", None)
    if scale is None:
        raise ValueError(f"{path}: unknown time unit")
    return arcs, scale


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--limit-ps", type=float, default=1.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock-limits", nargs=2, type=float, metavar=("PERIOD_PS", "FLOOR_PS"),
                        help="hold minimum_period and min_pulse_width to their bounds, not to the limit")
    args = parser.parse_args()
    try:
        reference, scale_a = read_arcs(args.reference)
        view, scale_b = read_arcs(args.view)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL arcs: {error}")
    failures = []
    rows = []
    clock_rows = []
    for key in sorted(set(reference) | set(view)):
        if key not in view or key not in reference:
            failures.append(f"arc {key} is only in the {'reference' if key in reference else 'view'}")
            continue
        worst = 0.0
        for table in sorted(set(reference[key]) | set(view[key])):
            a = reference[key].get(table)
            b = view[key].get(table)
            if a is None or b is None or len(a) != len(b):
                failures.append(f"arc {key} table {table} differs in shape")
                continue
            worst = max([worst] + [abs(x * scale_a - y * scale_b) for x, y in zip(a, b)])
        if args.clock_limits and key[2] in ("minimum_period", "min_pulse_width"):
            period, floor = args.clock_limits
            bound = period - floor if key[2] == "minimum_period" else period / 2 - floor
            value = max(max(v) * scale_b for v in view[key].values())
            clock_rows.append(f"{key[0]} {key[2]}: {value:.1f} ps against {bound:.1f} ps, moved by {worst:.1f} ps")
            if value > bound:
                failures.append(f"{key[0]} {key[2]} {value:.1f} ps over its bound of {bound:.1f} ps")
            continue
        rows.append((worst, key))
        if worst > args.limit_ps:
            failures.append(f"arc {key} moves by {worst:.3f} ps")
    rows.sort(key=lambda row: (-row[0], row[1]))
    with open(args.report, "w") as out:
        out.write(f"# {args.view} against {args.reference}: largest change of any table value, ps\n")
        for line in clock_rows:
            out.write(f"# clock pin check: {line}\n")
        for worst, key in rows:
            out.write(f"{worst:8.3f}  {' '.join(key)}\n")
    largest = rows[0][0] if rows else 0.0
    if failures:
        for line in failures[:20]:
            print("  " + line)
        sys.exit(f"FAIL arcs: {len(failures)} of {len(rows)} arcs move by more than {args.limit_ps} ps or differ")
    print(f"ok   arcs: {len(rows)} arcs, largest change {largest:.3f} ps (limit {args.limit_ps} ps)")
    for line in clock_rows:
        print(f"     clock pin check {line}")


if __name__ == "__main__":
    main()
