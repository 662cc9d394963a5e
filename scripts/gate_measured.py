#!/usr/bin/env python3
# ===========================================================================
# gate_measured.py : each register clock gate's saving measured on a layout
# ===========================================================================
"""Clock pin power saved by each register clock gate, measured on a layout.

For each gate (an ICG instance named *u_cg_*.u_icg) of a level's netlist,
the registers on its GCLK net are found, and from the level's power table
with only the clock pins toggling (power_table.tcl, POWER_CLOCK_ONLY) the
internal power of their clock pins at the gated rate is summed. Sign-off's
workload activity gives the toggle rates of the gate's CLK and GCLK pins.
The measured saving is that power at the full rate (scaled by the ratio of
the two rates, as the clock pin's internal power follows its toggle rate)
less the power at the gated rate, less the gate's own power (internal,
switching of its GCLK net, leakage) from the level's power table. The
prediction of the gate table is printed beside it. Every gate must be
found in every input, or the script fails.

usage: gate_measured.py --level NAME --netlist V --table SS.json --clock-table SS_clock.json
       --activity activity.tcl --predicted gate_table.rst [--level ...] --output FILE
"""

import argparse
import json
import re
import sys

INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*)$")
PIN_RE = re.compile(r"\.(\w+)\(([^()]*)\)")
ACTIVITY_RE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ROW_RE = re.compile(r"^\S+\s+(u_\S+)\s+(clk_\w+)\s+(\d+)\s+.*\s(-?[0-9.]+)\s+(-?[0-9.]+)$")


def fail(message):
    sys.exit(f"gate_measured.py: {message}")


def read_netlist(path):
    """Gates with their GCLK net, and registers by clock net."""
    gates = {}
    loads = {}
    masters = {}
    text = open(path).read()
    for statement in text.split(";"):
        lines = statement.strip().splitlines()
        if not lines:
            continue
        match = INSTANCE_RE.match(lines[0])
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        pins = dict(PIN_RE.findall(statement))
        gate = re.search(r"^(.*(?:^|\.)u_cg_\w+)\.u_icg(?:_copy\d+)?$", name)
        if master.startswith("ICG") and gate:
            if "GCLK" not in pins:
                fail(f"{path}: {name} has no GCLK connection")
            # A gate cloned in layout keeps its RTL name with a copy suffix
            gates.setdefault(gate.group(1), []).append((name, pins["GCLK"].strip().lstrip("\\").strip()))
        elif "CLK" in pins and not master.startswith("ICG"):
            loads.setdefault(pins["CLK"].strip().lstrip("\\").strip(), []).append(name)
            masters[name] = master
    if not gates:
        fail(f"{path}: no register clock gate")
    return gates, loads, masters


def read_table(path):
    rows = json.load(open(path))
    return {re.sub(r"\\(.)", r"\1", row["name"]): row for row in rows}


def read_activity(path):
    """Toggle rates by pin from sign-off's activity file: a block of set
    lines, then the loop that applies them, which holds no set line."""
    rates = {}
    data = True
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        match = ACTIVITY_RE.match(line)
        if match and data:
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
        elif data and rates and line.startswith("foreach "):
            data = False
        elif match or data:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not rates:
        fail(f"{path}: no activity")
    return rates


def read_predicted(path):
    """Gate table rows of each level: {level title: {gate: (clock, bits, saved uW)}}."""
    levels = {}
    current = None
    for line in open(path):
        if line.startswith("Register clock gates of "):
            current = "ddc_band" if "ddc_band" in line else "ddc_top"
            levels[current] = {}
            continue
        match = ROW_RE.match(line.rstrip())
        if match and current:
            levels[current][match.group(1)] = (match.group(2), int(match.group(3)), float(match.group(5)))
    if not levels:
        fail(f"{path}: no gate rows")
    return levels


def measure(level, args_level, predicted):
    name, netlist, table_path, clock_path, activity_path = args_level
    gates, loads, masters = read_netlist(netlist)
    table = read_table(table_path)
    clock_table = read_table(clock_path)
    rates = read_activity(activity_path)
    expected = predicted.get(name)
    if expected is None:
        fail(f"{name}: no gate rows in the prediction")
    if set(expected) != set(gates):
        fail(f"{name}: gates of the netlist and the prediction differ: "
             f"{sorted(set(expected) ^ set(gates))[:3]}")
    # Clock pin energy per toggle of the free registers, by cell
    gated_registers = {r for g in gates for _, net in gates[g] for r in loads.get(net, [])}
    sums = {}
    for register, master in masters.items():
        rate = rates.get(f"{register}.CLK", 0.0)
        if register in gated_registers or rate <= 0 or register not in clock_table:
            continue
        total, count = sums.get(master, (0.0, 0))
        sums[master] = (total + clock_table[register]["internal"] / rate, count + 1)
    energy = {master: total / count for master, (total, count) in sums.items()}
    rows = []
    for gate in sorted(gates):
        registers = [r for _, net in gates[gate] for r in loads.get(net, [])]
        if not registers:
            fail(f"{name}: {gate} drives no register")
        icg = f"{gate}.u_icg"
        for pin in ("CLK", "GCLK"):
            if f"{icg}.{pin}" not in rates:
                fail(f"{name}: no activity for {icg}.{pin}")
        full, gated = rates[f"{icg}.CLK"], rates[f"{icg}.GCLK"]
        if full <= 0:
            fail(f"{name}: {icg}.CLK does not toggle")
        pin_power = 0.0
        for register in registers:
            if register not in clock_table:
                fail(f"{name}: {register} is not in {clock_path}")
            pin_power += clock_table[register]["internal"]
        gate_power = 0.0
        for copy, _ in gates[gate]:
            if copy not in table:
                fail(f"{name}: {copy} is not in {table_path}")
            gate_power += table[copy]["total"]
        if gated > 0:
            at_full = pin_power * full / gated
        else:
            # A gate that never opens on the workload: its registers'
            # full-rate power is their count times the clock pin energy of
            # the free registers of the same cells, at the gate's CLK rate.
            at_full = 0.0
            for register in registers:
                master = masters.get(register)
                if master not in energy:
                    fail(f"{name}: {icg}.GCLK never toggles and no free {master} register gives its pin energy")
                at_full += energy[master] * full
        saved = (at_full - pin_power - gate_power) * 1e6
        clock, bits, predicted_uw = expected[gate]
        rows.append((gate, clock, len(registers), bits, gated / full, predicted_uw, saved))
    return rows


def rst(header, rows):
    widths = [max(len(str(x)) for x in [h] + [r[i] for r in rows]) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(v).ljust(w) for v, w in zip(r, widths)).rstrip() for r in rows]
    return out + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "NETLIST", "TABLE", "CLOCK_TABLE", "ACTIVITY"))
    parser.add_argument("--predicted", required=True)
    parser.add_argument("--source", required=True, help="what the figures come from, for the header")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    predicted = read_predicted(args.predicted)
    out = [".. Generated by scripts/gate_measured.py from the layouts' power tables, sign-off's",
           f".. workload activity and the gate table; do not edit by hand. {args.source}", ""]
    summary = []
    for level in args.level:
        rows = measure(level[0], level, predicted)
        body = [(g, c, regs, f"{rate:.4f}", f"{p:.2f}", f"{m:.2f}") for g, c, regs, bits, rate, p, m in rows]
        out += [f"Register clock gates of {level[0]}, measured", ""]
        out += rst(["instance", "clock", "registers", "gated rate", "predicted uW", "measured uW"], body)
        out += [""]
        predicted_total = sum(r[5] for r in rows)
        measured_total = sum(r[6] for r in rows)
        summary.append((level[0], len(rows), f"{predicted_total / 1000:.4f}", f"{measured_total / 1000:.4f}"))
        print(f"gate_measured: {level[0]} {len(rows)} gates, predicted {predicted_total:.1f} uW, "
              f"measured {measured_total:.1f} uW")
    out += ["Saving per level at SS on the workload", ""]
    out += rst(["level", "gates", "predicted mW", "measured mW"], summary)
    open(args.output, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    sys.exit(main())
