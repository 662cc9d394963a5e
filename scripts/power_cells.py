#!/usr/bin/env python3
# ===========================================================================
# power_cells.py : cell classes for the power breakdown and recovery
# ===========================================================================
"""Classify every cell of a routed netlist for the power recovery.

For each instance the table gives its unit, its class (clock network,
register, combinational, macro, physical) and, where the recovery must
leave it as it is, the reason. A cell is kept when it:

- sources, gates or carries a clock: every cell on a net that a clock port
  reaches through combinational cells, the registers and gates in the cone
  of any other input of such a cell (the divider counters, the select and
  enable logic and their sync), and every register whose output drives a
  clock pin;
- belongs to a unit that is kept whole (the band's clock unit, the top's
  divider and its sync), or matches a kept name (designed delays,
  synchronizers);
- lies on the way from an input port to its first register or from the
  last register to an output port, both registers included. Ports named
  as quiet (scan enable, test mode) keep their buffers but not the
  registers that they reach, since they reach every register.

Every other standard cell with power is a candidate. The unit of a
combinational cell is the unit most of its loads belong to, or, for cells
that reach no register, that of its drivers.
"""

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import Netlist, read_liberty  # noqa: E402

sys.setrecursionlimit(200000)

PHYSICAL = ("FILLER", "TAPCELL", "DECAP", "TIEHI", "TIELO")
CLOCK_PINS = ("CLK",)


def unit_of_register(name, depth):
    name = name.lstrip("\\")
    parts = name.split(".")
    if len(parts) == 1:
        return "top"
    return ".".join(parts[:depth])


def vt_class(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "-"


class Design:
    def __init__(self, args):
        libs = read_liberty(args.libs)
        macros = read_liberty(args.macro_libs) if args.macro_libs else {}
        for cell in macros.values():
            cell["macro"] = True
        libs.update(macros)
        self.libs = libs
        self.netlist = Netlist(args.netlist, libs)
        self.alias = {}
        for left, right in self.netlist.assigns:
            self.alias[left] = right
        self.instances = self.netlist.instances
        # Nets through assigns
        self.driver = dict(self.netlist.driver)
        self.loads = collections.defaultdict(list)
        for net, loads in self.netlist.loads.items():
            self.loads[self.resolve(net)].extend(loads)
        for left, right in self.netlist.assigns:
            if left in self.driver and right not in self.driver:
                self.driver[right] = self.driver[left]

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def cell(self, name):
        return self.libs[self.instances[name][0]]

    def is_macro(self, name):
        return self.cell(name).get("macro", False)

    def is_register(self, name):
        cell = self.cell(name)
        return cell["sequential"] and not self.instances[name][0].startswith("ICG") and not cell.get("macro")

    def is_clock_gate(self, name):
        return self.instances[name][0].startswith("ICG")

    def is_physical(self, name):
        return self.instances[name][0].startswith(PHYSICAL)

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [self.resolve(pins[pin]) for pin in self.libs[cell]["outputs"] if pins.get(pin)]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, self.resolve(net)) for pin, net in pins.items()
                if net and pin not in self.libs[cell]["outputs"]]

    def bits(self, ports):
        """Nets of the named ports, bus bits included"""
        names = []
        for net in list(self.driver) + list(self.loads):
            base = re.sub(r"\[\d+\]$", "", net.lstrip("\\"))
            if base in ports:
                names.append(net)
        return sorted(set(names))


def classify(design, args):
    keep = {}
    instances = design.instances
    stop = lambda name: design.is_register(name) or design.is_macro(name)

    input_nets = set(design.resolve(n) for n in design.bits(design.netlist.inputs))
    clock_ports = [n for n in input_nets if any(fnmatch.fnmatch(re.sub(r"\[\d+\]$", "", n), p)
                                                for p in args.clock_ports)]
    quiet_ports = [n for n in input_nets if any(fnmatch.fnmatch(re.sub(r"\[\d+\]$", "", n), p)
                                                for p in args.quiet_ports)]

    # Clock network: combinational cells and clock gates reached from the
    # clock ports, and register outputs that drive a clock pin.
    clock_nets = set(clock_ports)
    clock_cells = set()
    frontier = list(clock_ports)
    while frontier:
        net = frontier.pop()
        for inst, pin in design.loads.get(net, []):
            if stop(inst):
                continue
            if inst in clock_cells:
                continue
            clock_cells.add(inst)
            for out in design.outputs(inst):
                if out not in clock_nets:
                    clock_nets.add(out)
                    frontier.append(out)
    clock_sources = set()
    for inst in instances:
        if design.is_register(inst):
            for pin, net in design.inputs(inst):
                if pin in CLOCK_PINS and net in design.driver:
                    driver = design.driver[net][0]
                    if design.is_register(driver):
                        clock_sources.add(driver)
    for inst in clock_cells:
        keep[inst] = "clock network"
    for inst in clock_sources:
        keep[inst] = "clock source"

    # Cones of the other inputs of clock cells: divider, select and enable
    def backward(net, reason, include_registers=True, seen=None):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net not in design.driver:
                continue
            seen.add(net)
            inst = design.driver[net][0]
            if design.is_physical(inst):
                continue
            if stop(inst):
                if include_registers and not design.is_macro(inst):
                    keep.setdefault(inst, reason)
                continue
            keep.setdefault(inst, reason)
            for pin, inet in design.inputs(inst):
                stack.append(inet)

    seen = set()
    for inst in sorted(clock_cells):
        for pin, net in design.inputs(inst):
            if net not in clock_nets:
                backward(net, "clock select or enable cone", True, seen)

    # Kept units and names
    for inst in instances:
        if design.is_physical(inst):
            continue
        bare = inst.lstrip("\\")
        for pattern in args.keep_units:
            if bare.startswith(pattern + "."):
                keep.setdefault(inst, "kept unit " + pattern)
        for pattern in args.keep_names:
            if re.search(pattern, bare):
                keep.setdefault(inst, "kept name " + pattern)
        if args.keep_masters and any(fnmatch.fnmatch(instances[inst][0], m) for m in args.keep_masters):
            keep.setdefault(inst, "designed delay cell")

    # Port cones
    def forward(nets, reason, include_registers):
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in design.loads.get(net, []):
                if design.is_physical(inst) or design.is_macro(inst):
                    continue
                if design.is_register(inst):
                    if include_registers and pin not in CLOCK_PINS:
                        keep.setdefault(inst, reason)
                    continue
                keep.setdefault(inst, reason)
                stack.extend(design.outputs(inst))

    data_inputs = [n for n in input_nets if n not in clock_ports and n not in quiet_ports]
    forward(data_inputs, "input port to first register", True)
    forward(quiet_ports, "test port buffers", False)
    output_nets = set(design.resolve(n) for n in design.bits(design.netlist.outputs))
    seen = set()
    for net in sorted(output_nets):
        backward(net, "last register to output port", True, seen)

    return keep, clock_cells | clock_sources


def units(design, args, clock_set):
    unit = {}
    for inst in design.instances:
        if design.is_register(inst) or design.is_macro(inst):
            unit[inst] = unit_of_register(inst, args.unit_depth)
    for inst in clock_set:
        unit[inst] = args.clock_unit

    memo = {}

    def down(inst):
        if inst in unit:
            return unit[inst]
        if inst in memo:
            return memo[inst]
        memo[inst] = None
        votes = collections.Counter()
        for net in design.outputs(inst):
            for load, pin in design.loads.get(net, []):
                if design.is_physical(load):
                    continue
                value = down(load)
                if value:
                    votes[value] += 1
        memo[inst] = sorted(votes.items(), key=lambda kv: (-kv[1], kv[0]))[0][0] if votes else None
        return memo[inst]

    for inst in design.instances:
        if inst not in unit and not design.is_physical(inst):
            down(inst)
    for inst, value in memo.items():
        if value:
            unit[inst] = value

    # Cells that reach no register take their drivers' unit.
    def up(inst, seen):
        if inst in unit:
            return unit[inst]
        if inst in seen:
            return None
        seen.add(inst)
        votes = collections.Counter()
        for pin, net in design.inputs(inst):
            if net in design.driver:
                value = up(design.driver[net][0], seen)
                if value:
                    votes[value] += 1
        return sorted(votes.items(), key=lambda kv: (-kv[1], kv[0]))[0][0] if votes else "top"

    for inst in design.instances:
        if inst not in unit and not design.is_physical(inst):
            unit[inst] = up(inst, set())
    return unit


SLOWER = {"SL": "L", "L": "R"}


def slower_vt(master):
    """The next slower threshold voltage of the same footprint, or None"""
    match = re.match(r"(.*_ASAP7_75t_)(SL|L|R)$", master)
    if not match or match.group(2) not in SLOWER:
        return None
    return match.group(1) + SLOWER[match.group(2)]


def lef_widths(paths):
    widths = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                widths[name] = float(words[1])
    return widths


def smaller_masters(master, libs, widths, dont_use):
    """Masters of the same function and threshold voltage with a narrower
    footprint, narrowest first"""
    match = re.match(r"([A-Z0-9]+?)x(\d+(?:p\d+)?f?)_ASAP7_75t_(SL|L|R)$", master)
    if not match or master not in widths:
        return []
    family, vt = match.group(1), match.group(3)
    pins = lambda name: (sorted(libs[name]["inputs"]), libs[name]["outputs"])
    result = []
    for name in libs:
        other = re.match(r"([A-Z0-9]+?)x(\d+(?:p\d+)?f?)_ASAP7_75t_(SL|L|R)$", name)
        if not other or other.group(1) != family or other.group(3) != vt or name == master:
            continue
        if any(fnmatch.fnmatch(name, pattern) for pattern in dont_use):
            continue
        if name in widths and widths[name] < widths[master] and pins(name) == pins(master):
            result.append(name)
    return sorted(result, key=lambda name: (widths[name], name))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--quiet-ports", nargs="*", default=[])
    parser.add_argument("--keep-units", nargs="*", default=[])
    parser.add_argument("--keep-names", nargs="*", default=[])
    parser.add_argument("--keep-masters", nargs="*", default=[])
    parser.add_argument("--clock-unit", required=True)
    parser.add_argument("--unit-depth", type=int, default=1)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lefs", nargs="*", default=[], help="cell LEFs, for the footprints")
    parser.add_argument("--dont-use", nargs="*", default=[])
    parser.add_argument("--whatif", help="prefix of the what-if master lists: every candidate one threshold "
                        "voltage slower (.vt), every candidate gate at its narrowest size (.size)")
    args = parser.parse_args()

    design = Design(args)
    if not design.instances:
        sys.exit("power_cells.py: no instances read from " + args.netlist)
    keep, clock_set = classify(design, args)
    unit = units(design, args, clock_set)

    counts = collections.Counter()
    with open(args.output + ".new", "w") as out:
        out.write("instance\tmaster\tvt\tunit\tclass\tkeep\n")
        for inst in sorted(design.instances):
            master = design.instances[inst][0]
            if design.is_physical(inst):
                kind = "physical"
            elif design.is_macro(inst):
                kind = "macro"
            elif inst in clock_set:
                kind = "clock"
            elif design.is_register(inst):
                kind = "register"
            else:
                kind = "combinational"
            reason = keep.get(inst, "")
            if kind in ("physical", "macro"):
                reason = kind
            counts[(kind, "kept" if reason else "candidate")] += 1
            out.write("\t".join([inst.lstrip("\\"), master, vt_class(master), unit.get(inst, "-"), kind,
                                 reason]) + "\n")
    os.replace(args.output + ".new", args.output)
    if args.whatif:
        widths = lef_widths(args.lefs)
        vt_lines, size_lines = [], []
        for inst in sorted(design.instances):
            master = design.instances[inst][0]
            if keep.get(inst) or design.is_physical(inst) or design.is_macro(inst) or inst in clock_set:
                continue
            slower = slower_vt(master)
            if slower and slower in design.libs:
                vt_lines.append(f"{inst.lstrip(chr(92))} {slower}")
            if not design.is_register(inst):
                smaller = smaller_masters(master, design.libs, widths, args.dont_use)
                if smaller:
                    size_lines.append(f"{inst.lstrip(chr(92))} {smaller[0]}")
        for suffix, lines in ((".vt", vt_lines), (".size", size_lines)):
            with open(args.whatif + suffix, "w") as out:
                out.write("\n".join(lines) + "\n")
            print(f"what-if: {len(lines)} masters in {args.whatif + suffix}")
    for (kind, state), number in sorted(counts.items()):
        print(f"cells: {kind:14s} {state:9s} {number:7d}")
    candidates = sum(n for (k, s), n in counts.items() if s == "candidate")
    if candidates == 0:
        sys.exit("power_cells.py: no candidate cells")


if __name__ == "__main__":
    main()
