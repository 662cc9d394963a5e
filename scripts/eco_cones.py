#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py : functional ECO patch from a resynthesized netlist
# ===========================================================================
"""Find the registers whose next state differs between a routed netlist and
a resynthesized one, copy their new input cones into the routed netlist and
write the edit as a Tcl list for the router.

Nets are compared by simulation signatures: every register output and input
port gets the same random word in both netlists, and a net of the new cone
whose signature equals that of a routed net is taken from the routed design
instead of being copied. The equivalence checks afterwards prove the result;
the signatures only choose where a cone is cut.
"""

import argparse
import gzip
import random
import re
import sys

sys.setrecursionlimit(100000)

WIDTH = 8192
MASK = (1 << WIDTH) - 1


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            sequential = re.search(r'\n\s*(ff|latch|clock_gating_integrated_cell)\b', body) is not None
            outputs = {}
            inputs = []
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                if direction and direction.group(1) == "output":
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    outputs[pin_name] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin_name)
            cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "MASK", python)
    python = re.sub(r"\b0\b", "0", python)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)) - {"MASK"})
    code = compile(python, expression, "eval")
    return names, code


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//.*", "", text)
        self.inputs = []
        self.outputs = []
        for kind, body in re.findall(r"\b(input|output)\b([^;]*);", text):
            body = re.sub(r"\[[^\]]*\]", "", body)
            names = [name.strip() for name in body.split(",") if name.strip()]
            (self.inputs if kind == "input" else self.outputs).extend(names)
        self.instances = {}
        self.assigns = []
        for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", text):
            self.assigns.append((left.strip(), right.strip()))
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign", "inout") or cell not in cells:
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
            self.instances[name] = (cell, pins)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in cells[cell]["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self):
        return {name: pins for name, (cell, pins) in self.instances.items()
                if self.cells[cell]["sequential"] and "D" in pins}


def bus_bits(netlist):
    """Port names as bits: the netlists name a bit as name[i]."""
    return netlist.inputs


class Simulator:
    def __init__(self, netlist, words, constants):
        self.netlist = netlist
        self.words = words
        self.constants = constants
        self.values = {}
        self.visiting = set()
        self.functions = {}

    def free(self, key):
        if key not in self.words:
            self.words[key] = random.getrandbits(WIDTH)
        return self.words[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.visiting:
            raise RuntimeError(f"combinational loop at {net}")
        result = self.leaf(net)
        if result is None:
            self.visiting.add(net)
            name, pin = self.netlist.driver[net]
            cell, pins = self.netlist.instances[name]
            names, code = self.function(cell, pin)
            scope = {"MASK": MASK}
            for input_pin in names:
                scope[input_pin] = self.value(pins.get(input_pin, ""))
            result = eval(code, {}, scope) & MASK
            self.visiting.discard(net)
        self.values[net] = result
        return result

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            expression = self.netlist.cells[cell]["outputs"][pin]
            if expression is None:
                raise RuntimeError(f"{cell}/{pin} has no function")
            self.functions[key] = compile_function(expression)
        return self.functions[key]

    def leaf(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        base = re.sub(r"\[\d+\]$", "", net)
        if base in self.constants:
            return MASK if self.constants[base] else 0
        if net in self.netlist.driver:
            name, pin = self.netlist.driver[net]
            cell, _ = self.netlist.instances[name]
            if self.netlist.cells[cell]["sequential"]:
                return self.free(("register", name, pin))
            return None
        for left, right in self.netlist.assigns:
            if left == net:
                return self.value(right)
        if net == "" or net is None:
            return 0
        return self.free(("port", net))


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def tcl_word(text):
    """A netlist name as the database spells it, braced for Tcl"""
    if text.startswith("\\"):
        text = text[1:].replace("[", "\\[").replace("]", "\\]")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--synth", required=True, help="resynthesized netlist")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--hold", default="", help="ports held constant, as name=value,...")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    random.seed(args.seed)
    cells = read_liberty(args.libs)
    routed = Netlist(args.routed, cells)
    synth = Netlist(args.synth, cells)
    constants = {}
    for item in filter(None, args.hold.split(",")):
        name, value = item.split("=")
        constants[name] = int(value)

    words = {}
    old = Simulator(routed, words, constants)
    new = Simulator(synth, words, constants)

    # Register outputs pair by register name and pin
    old_registers = routed.registers()
    new_registers = synth.registers()

    # Changed and added registers
    targets = []
    for name, pins in sorted(new_registers.items()):
        if name not in old_registers:
            targets.append((name, "added"))
            continue
        if new.value(pins["D"]) != old.value(old_registers[name]["D"]):
            targets.append((name, "changed"))
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise SystemExit(f"eco_cones: registers removed by the new RTL: {removed[:5]}")

    # Routed nets by signature. Register outputs map by name, so a routed
    # net is found for every register of the new netlist that the routed
    # design holds.
    known = {}
    for net in list(routed.driver) + routed.inputs:
        try:
            signature = old.value(net)
        except KeyError:
            continue
        if signature not in (0, MASK):
            known.setdefault(signature, net)

    register_outputs = {}
    for name, pins in old_registers.items():
        cell, _ = routed.instances[name]
        for pin in cells[cell]["outputs"]:
            if pin in pins and pins[pin]:
                register_outputs[(name, pin)] = pins[pin]

    added_cells = []
    new_nets = {}
    copied = {}
    lines = []

    def net_name(net):
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
        return new_nets[net]

    def map_net(net):
        """Routed net carrying the new netlist's net, copying its driver if needed."""
        if net in copied:
            return copied[net]
        if net in synth.driver:
            name, pin = synth.driver[net]
            cell, pins = synth.instances[name]
            if cells[cell]["sequential"]:
                if (name, pin) in register_outputs:
                    copied[net] = register_outputs[(name, pin)]
                else:
                    copied[net] = net_name(net)
                return copied[net]
        elif net in synth.inputs or re.sub(r"\[\d+\]$", "", net) in synth.inputs:
            copied[net] = net
            return net
        signature = new.value(net)
        if signature in known:
            copied[net] = known[signature]
            return copied[net]
        name, pin = synth.driver[net]
        cell, pins = synth.instances[name]
        instance = f"{args.prefix}{len(added_cells)}"
        added_cells.append(instance)
        copied[net] = net_name(net)
        connections = {}
        for input_pin in cells[cell]["inputs"]:
            if input_pin in pins:
                connections[input_pin] = map_net(pins[input_pin])
        connections[pin] = copied[net]
        lines.append(f"eco_cell {tcl_word(instance)} {cell} {{{' '.join(f'{p} {tcl_word(n)}' for p, n in sorted(connections.items()))}}}")
        return copied[net]

    for name, kind in targets:
        pins = new_registers[name]
        data = map_net(pins["D"])
        if kind == "added":
            cell, _ = synth.instances[name]
            outputs = {pin: net_name(pins[pin]) for pin in cells[cell]["outputs"] if pin in pins}
            for pin, net in outputs.items():
                copied[pins[pin]] = net
            clock = pins.get("CLK", "")
            lines.insert(0, f"eco_register {tcl_word(name)} {tcl_word(clock)} "
                            f"{{{' '.join(f'{p} {tcl_word(n)}' for p, n in sorted(outputs.items()))}}}")
            lines.append(f"eco_connect {tcl_word(name)} D {tcl_word(data)}")
        else:
            lines.append(f"eco_connect {tcl_word(name)} D {tcl_word(data)}")

    # Routed cells left without loads once the changed registers take their
    # new inputs
    loads = {net: len(items) for net, items in routed.loads.items()}
    outputs_of_design = set(routed.outputs)
    for net in copied.values():
        if net in loads:
            loads[net] += 1
    dead = []
    queue = []
    for name, kind in targets:
        if kind == "changed":
            net = old_registers[name]["D"]
            loads[net] -= 1
            queue.append(net)
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in outputs_of_design or net not in routed.driver:
            continue
        name, pin = routed.driver[net]
        cell, pins = routed.instances[name]
        if cells[cell]["sequential"] or name in dead:
            continue
        if any(loads.get(pins[other], 0) > 0 for other in cells[cell]["outputs"] if other in pins):
            continue
        dead.append(name)
        for input_pin in cells[cell]["inputs"]:
            if input_pin in pins:
                loads[pins[input_pin]] = loads.get(pins[input_pin], 0) - 1
                queue.append(pins[input_pin])
    for name in dead:
        lines.append(f"eco_remove {tcl_word(name)}")

    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.synth} and {args.routed}\n")
        for name, kind in targets:
            handle.write(f"# register {kind}: {name}\n")
        handle.write("\n".join(lines) + "\n")

    print(f"eco_cones: {len(targets)} registers ({', '.join(f'{n} {k}' for n, k in targets)})")
    print(f"eco_cones: {len(added_cells)} cells copied, {len(dead)} routed cells left without loads")
    if not targets:
        raise SystemExit("eco_cones: no register differs, so there is nothing to patch")


if __name__ == "__main__":
    main()
