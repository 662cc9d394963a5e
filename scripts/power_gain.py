#!/usr/bin/env python3
# ===========================================================================
# power_gain.py : power saved by each candidate change, from what-if tables
# ===========================================================================
"""Join a base power table with what-if tables in which every candidate took
another master, and write one line per candidate change:

    instance  new_master  kind  saved_w  leakage_saved_w

sorted by power saved. Each figure is the instance's own change (internal,
switching on its output net, leakage); the change that a smaller input
load makes at the driver is left out. The recovery stage orders its swaps
by these figures per picosecond used, and measures the result as a whole.
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))


def read_table(path):
    with open(path) as handle:
        rows = json.load(handle)
    table = {}
    for row in rows:
        table[row["name"].replace("\\", "")] = (float(row["total"]), float(row["leakage"]))
    if not table:
        sys.exit(f"power_gain.py: no rows in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="power table of the start database")
    parser.add_argument("--whatif", nargs=3, action="append", metavar=("KIND", "LIST", "TABLE"), required=True,
                        help="kind of change, its master list and the power table with it applied")
    parser.add_argument("--output", required=True)
    parser.add_argument("--exclude", help="cells left out by the stage (power_recover.py --start-only)")
    parser.add_argument("--netlist", help="with --libs: count the nets of the downsize candidates not left out, "
                        "the bound on the nets that the stage reroutes")
    parser.add_argument("--libs", nargs="*", default=[])
    parser.add_argument("--allowed", help="master list of every change on the cells not left out, a cell's "
                        "downsize at its slower threshold voltage, for the what-if of what can be recovered")
    args = parser.parse_args()

    base = read_table(args.base)
    lines = []
    for kind, list_path, table_path in args.whatif:
        table = read_table(table_path)
        for line in open(list_path):
            if not line.strip():
                continue
            inst, master = line.split()
            if inst not in base or inst not in table:
                sys.exit(f"power_gain.py: {inst} is missing from a power table")
            saved = base[inst][0] - table[inst][0]
            leakage = base[inst][1] - table[inst][1]
            lines.append((saved, inst, master, kind, leakage))
    lines.sort(key=lambda item: (-item[0], item[1], item[3]))
    with open(args.output, "w") as out:
        for saved, inst, master, kind, leakage in lines:
            out.write(f"{inst} {master} {kind} {saved:.6e} {leakage:.6e}\n")
    total = {}
    for saved, inst, master, kind, leakage in lines:
        total.setdefault(kind, [0, 0.0, 0.0])
        total[kind][0] += 1
        total[kind][1] += saved
        total[kind][2] += leakage
    for kind, (count, saved, leakage) in sorted(total.items()):
        print(f"gain: {kind:5s} {count:6d} changes, {saved * 1e3:.4f} mW of which leakage {leakage * 1e3:.4f} mW")
    if args.allowed:
        if not args.exclude:
            sys.exit("power_gain.py: --allowed needs --exclude")
        excluded = {line.split()[0] for line in open(args.exclude) if line.strip()}
        masters = {}
        for saved, inst, master, kind, leakage in lines:
            if inst in excluded:
                continue
            if kind == "vt":
                masters.setdefault(inst, {})["vt"] = master
            else:
                masters.setdefault(inst, {})["size"] = master
        with open(args.allowed, "w") as out:
            for inst in sorted(masters):
                vt = masters[inst].get("vt")
                size = masters[inst].get("size")
                if size and vt:
                    master = size[:size.rindex("_") + 1] + vt[vt.rindex("_") + 1:]
                else:
                    master = size or vt
                out.write(f"{inst} {master}\n")
        print(f"gain: {len(masters)} cells not left out, listed in {args.allowed}")
        if args.netlist:
            from eco_cones import Netlist, read_liberty
            netlist = Netlist(args.netlist, read_liberty(args.libs))
            nets = set()
            sized = [inst for inst in masters if "size" in masters[inst]]
            for inst in sized:
                key = inst if inst in netlist.instances else "\\" + inst
                if key not in netlist.instances:
                    sys.exit(f"power_gain.py: {inst} is not in {args.netlist}")
                nets.update(net for net in netlist.instances[key][1].values() if net)
            print(f"gain: {len(sized)} downsize candidates not left out, on {len(nets)} nets")


if __name__ == "__main__":
    main()
