#!/usr/bin/env python3
# ===========================================================================
# power_breakdown.py : power breakdown tables of one level
# ===========================================================================
"""Write the power breakdown of one level as reStructuredText tables.

Inputs are the cell classes (power_cells.py) and per-instance power tables
(power_table.tcl, JSON): the workload at SS, TT and FF, the registers at
SS with only their clock pins toggling, and the what-if tables with every
candidate one threshold voltage slower or at its narrowest size. Rows:

- by class: clock network (buffers, inverters, clock gates, muxes and the
  divider's registers and gates), register clock pins (the registers'
  internal power with only the clock toggling), the rest of the
  registers, combinational cells, each without leakage, and leakage of
  all cells; macros apart;
- by unit and by threshold-voltage class;
- what the swaps and downsizes can recover on the cells that they may
  touch, all at once and with timing left aside;
- the clock pin power of registers that hold their value through an
  enable, by clock.

The figures are in mW. Extra macro power (a fixed figure per macro that
the sign-off configuration adds) and hardened blocks' power are given on
the command line and enter the totals.
"""

import argparse
import collections
import json
import sys


def read_table(path):
    with open(path) as handle:
        rows = json.load(handle)
    table = {}
    for row in rows:
        table[row["name"].replace("\\", "")] = (float(row["internal"]), float(row["switching"]),
                                                float(row["leakage"]))
    if not table:
        sys.exit(f"power_breakdown.py: no rows in {path}")
    return table


def read_cells(path):
    cells = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            inst, master, vt, unit, kind, keep = line.rstrip("\n").split("\t")
            cells[inst] = {"master": master, "vt": vt, "unit": unit, "kind": kind, "keep": keep}
    return cells


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w)
                               for i, (v, w) in enumerate(zip(r, widths)))
    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule]) + "\n"


def mw(value):
    return f"{value * 1e3:.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("CORNER", "TABLE"), required=True)
    parser.add_argument("--clock-only", nargs=2, action="append", metavar=("CORNER", "TABLE"), required=True,
                        help="table of a corner with only the registers' clock pins toggling")
    parser.add_argument("--whatif", nargs=2, action="append", metavar=("KIND", "TABLE"), default=[])
    parser.add_argument("--clock-nets", required=True, help="power_timing.tcl table of the start, for the clocks")
    parser.add_argument("--macro-extra", nargs=2, action="append", metavar=("MASTER", "MW"), default=[],
                        help="fixed power per instance of a macro, added as sign-off adds it")
    parser.add_argument("--block-totals", nargs=2, action="append", metavar=("MASTER", "TOTALS"), default=[],
                        help="a hardened block's totals file (--totals of its own breakdown), per instance")
    parser.add_argument("--totals", required=True, help="file for this level's total per corner")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    corners = [c for c, _ in args.corner]
    tables = {c: read_table(p) for c, p in args.corner}
    clock_tables = {c: read_table(p) for c, p in args.clock_only}
    if sorted(clock_tables) != sorted(corners):
        sys.exit("power_breakdown.py: a clock-only table for each corner is needed")
    clock_only = clock_tables["SS"]
    extra = {m: float(v) / 1e3 for m, v in args.macro_extra}
    blocks = collections.defaultdict(dict)
    for master, path in args.block_totals:
        for line in open(path):
            corner, value = line.split()
            blocks[master][corner] = float(value) / 1e3
    clock_net = {}
    with open(args.clock_nets) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            clock_net[fields[0]] = fields[-1]

    # Fill, taps and row ends are not in the netlist; they draw no power.
    for corner in corners:
        for inst in [i for i in tables[corner] if i not in cells]:
            if any(tables[corner][inst]):
                sys.exit(f"power_breakdown.py: {inst} draws power at {corner} and has no class")
            del tables[corner][inst]
    for table in clock_tables.values():
        for inst in [i for i in table if i not in cells]:
            del table[inst]

    out = []
    # ----- by class -----
    classes = ["clock network", "register clock pins", "rest of the registers", "combinational", "leakage",
               "macros", "total"]
    totals = {c: collections.Counter() for c in corners}
    macro_rows = collections.defaultdict(lambda: collections.Counter())
    for corner in corners:
        table = tables[corner]
        for inst, (internal, switching, leakage) in table.items():
            kind = cells[inst]["kind"]
            dynamic = internal + switching
            if kind == "macro":
                master = cells[inst]["master"]
                value = dynamic + leakage + extra.get(master, 0.0) + blocks.get(master, {}).get(corner, 0.0)
                totals[corner]["macros"] += value
                macro_rows[master][corner] += value
                macro_rows[master]["count_" + corner] += 1
                continue
            totals[corner]["leakage"] += leakage
            if kind == "clock":
                totals[corner]["clock network"] += dynamic
            elif kind == "register":
                pin = clock_tables[corner][inst][0] + clock_tables[corner][inst][1]
                totals[corner]["register clock pins"] += pin
                totals[corner]["rest of the registers"] += dynamic - pin
            else:
                totals[corner]["combinational"] += dynamic
        totals[corner]["total"] = sum(v for k, v in totals[corner].items() if k != "total")
    header = ["class"] + [f"{c} mW" for c in corners]
    rows = []
    for name in classes:
        rows.append([name] + [mw(totals[corner][name]) for corner in corners])
    out.append(f"Power of {args.level} by class on the workload\n")
    out.append(rst_table(header, rows))
    out.append("Clock pin power is the registers' power with only their clock pins toggling, leakage apart; "
               "the rest of their dynamic power is the next row.\n")
    if macro_rows:
        rows = [[m, str(macro_rows[m]["count_SS"])] + [mw(macro_rows[m][c]) for c in corners] for m in sorted(macro_rows)]
        out.append(f"\nMacros of {args.level}\n")
        out.append(rst_table(["macro", "count"] + [f"{c} mW" for c in corners], rows))

    # ----- by unit and by class of threshold voltage, at SS -----
    table = tables["SS"]
    for key, title in (("unit", "unit"), ("vt", "threshold voltage")):
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for inst, (internal, switching, leakage) in table.items():
            if cells[inst]["kind"] == "macro":
                continue
            group = groups[cells[inst][key]]
            group[0] += 1
            group[1] += internal + switching
            group[2] += leakage
            if not cells[inst]["keep"]:
                group[3] += internal + switching
                group[4] += leakage
        rows = [[name, str(g[0]), mw(g[1]), mw(g[2]), mw(g[1] + g[2]), mw(g[3] + g[4])]
                for name, g in sorted(groups.items())]
        out.append(f"\nPower of {args.level} at SS by {title} (macros apart)\n")
        out.append(rst_table([title, "cells", "dynamic mW", "leakage mW", "total mW", "on candidates mW"], rows))

    # ----- recoverable -----
    rows = []
    candidates = [i for i in table if not cells[i]["keep"] and cells[i]["kind"] != "macro"]
    candidate_power = sum(sum(table[i]) for i in candidates)
    kept_power = sum(sum(table[i]) for i in table if cells[i]["keep"] and cells[i]["kind"] != "macro")
    kept_count = len([i for i in table if cells[i]["keep"] and cells[i]["kind"] != "macro"])
    rows.append(["cells kept as they are", str(kept_count), mw(kept_power), "", ""])
    rows.append(["candidate cells", str(len(candidates)), mw(candidate_power), "", ""])
    own = lambda t: {i: v for i, v in t.items() if i in cells and cells[i]["kind"] != "macro"}
    base_total = sum(sum(v) for v in own(table).values())
    rows.insert(0, ["the level's own cells, macros apart", str(len(own(table))), mw(base_total), "", ""])
    for kind, path in args.whatif:
        whatif = own(read_table(path))
        if set(whatif) != set(own(table)):
            sys.exit(f"power_breakdown.py: {path} holds other instances")
        total = sum(sum(v) for v in whatif.values())
        leak = sum(v[2] for v in own(table).values()) - sum(v[2] for v in whatif.values())
        rows.append([f"what-if: {kind}", "", mw(total), mw(base_total - total), mw(leak)])
    out.append(f"\nWhat the measures can recover on {args.level} at SS, timing left aside\n")
    out.append(rst_table(["", "cells", "power mW", "saved mW", "of it leakage mW"], rows))

    # ----- enable-held registers -----
    groups = collections.defaultdict(lambda: [0, 0.0])
    for inst, (internal, switching, leakage) in clock_only.items():
        if inst not in cells or cells[inst]["kind"] not in ("register",):
            continue
        if "$_DFFE_" not in inst and "$_SDFFE_" not in inst and "$_SDFFCE_" not in inst:
            continue
        domain = clock_net.get(inst, "-")
        groups[domain][0] += 1
        groups[domain][1] += internal + switching
    rows = [[d, str(g[0]), mw(g[1])] for d, g in sorted(groups.items())]
    out.append(f"\nClock pin power at SS of {args.level}'s registers that hold their value through an enable\n")
    out.append(rst_table(["clock", "registers", "clock pin mW"], rows))

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    with open(args.totals, "w") as handle:
        for corner in corners:
            handle.write(f"{corner} {totals[corner]['total'] * 1e3:.6f}\n")
    print(f"breakdown: {args.level} SS total {mw(totals['SS']['total'])} mW, candidates {mw(candidate_power)} mW")


if __name__ == "__main__":
    main()
