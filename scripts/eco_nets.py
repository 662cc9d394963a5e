#!/usr/bin/env python3
# ===========================================================================
# eco_nets.py : find netlist nets that carry the ECO's terms
# ===========================================================================

"""Random simulation of a flat netlist's logic against the QRAIL terms.

Every flip-flop output and input port is a free variable. Each net's
signature over the random states is compared with each term, computed
from the register values that the flip-flops hold, and a net that matches
a term or its complement in every state is listed. The ECO stage takes
its terms from this list, and the equivalence check proves the result.
"""

import argparse
import gzip
import random
import re
import sys

VECTORS = 2048

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([A-Za-z0-9_]+)", chunk).group(1)
            if name not in wanted:
                continue
            pins = {}
            for pin_chunk in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
                pin = re.match(r"\s*\"?([A-Za-z0-9_]+)", pin_chunk).group(1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_chunk)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_chunk)
                pins[pin] = (direction.group(1) if direction else "",
                             function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", chunk))
            cells[name] = (pins, sequential)
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    for name in sorted(inputs, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % name, "v['%s']" % name, text)
    return eval("lambda v, mask: (%s) & mask" % text)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    inputs = []
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            inputs += ["%s[%d]" % (match.group(4), bit) for bit in range(low, high + 1)]
        else:
            inputs.append(match.group(4))
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_\.\[\]\$]*)\s*\((.*?)\);",
                             body, re.M | re.S):
        cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\)\s]*)\s*\)", connections):
            if pin.group(2).strip():
                pins[pin.group(1)] = clean(pin.group(2))
        instances.append((cell, name, pins))
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?);", body, re.M)
    return inputs, instances, assigns


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------


def biased_state(generator, groups):
    """A random word whose ones are rare, even or common by vector group."""
    words = [generator.getrandbits(VECTORS) for _ in range(4)]
    sparse = words[0] & words[1] & words[2] & words[3]
    dense = words[0] | words[1] | words[2] | words[3]
    even = generator.getrandbits(VECTORS)
    uniform, rare, common, mixed = groups
    pick = generator.getrandbits(VECTORS)
    mixed_value = (sparse & pick) | (dense & ~pick)
    return (even & uniform) | (sparse & rare) | (dense & common) | (mixed_value & mixed)


def simulate(cells, inputs, instances, assigns, seed):
    generator = random.Random(seed)
    mask = (1 << VECTORS) - 1
    quarter = VECTORS // 4
    groups = [((1 << quarter) - 1) << (index * quarter) for index in range(4)]
    values = {"1'b0": 0, "1'b1": mask}
    registers = {}
    for name in inputs:
        values[name] = biased_state(generator, groups)
    gates = []
    functions = {}
    outputs_of = {}
    for cell, name, pins in instances:
        if cell in cells and cells[cell][1]:
            for pin, (direction, function) in cells[cell][0].items():
                if direction == "output" and pin in pins:
                    outputs_of[re.sub(r"\$_[A-Z_]+_$", "", name)] = (pins[pin], (function or "").strip() == "IQN")
    for cell, name, pins in instances:
        if cell not in cells:
            continue
        cell_pins, sequential = cells[cell]
        outputs = [pin for pin, (direction, _) in cell_pins.items() if direction == "output"]
        if sequential:
            for pin in outputs:
                if pin in pins:
                    state = biased_state(generator, groups)
                    values[pins[pin]] = state
                    function = cell_pins[pin][1] or ""
                    registers[name] = (pin, state, function)
            continue
        for pin in outputs:
            if pin not in pins:
                continue
            expression = cell_pins[pin][1]
            if expression is None:
                continue
            if expression.strip() in ("0", "1"):
                values[pins[pin]] = mask if expression.strip() == "1" else 0
                continue
            key = (cell, pin)
            if key not in functions:
                names = [p for p, (direction, _) in cell_pins.items() if direction == "input"]
                functions[key] = (compile_function(expression, names), names)
            gates.append((key, pins, pins[pin]))
    # Half the states end a window: the window length is set to the
    # position plus one, so that the loop's step terms are exercised.
    length_nets = [outputs_of.get("u_requantizer.window_length[%d]" % index) for index in range(12)]
    position_nets = [outputs_of.get("u_requantizer.position[%d]" % index) for index in range(12)]
    if None not in length_nets + position_nets:
        forced = generator.getrandbits(VECTORS)
        lengths = [0] * 12
        for vector in range(VECTORS):
            if not (forced >> vector) & 1:
                continue
            position = 0
            for index, (net, inverted) in enumerate(position_nets):
                position |= (((values[net] >> vector) & 1) ^ inverted) << index
            length = (position + 1) & 0xFFF
            for index in range(12):
                lengths[index] |= ((length >> index) & 1) << vector
        for index, (net, inverted) in enumerate(length_nets):
            wanted = lengths[index] ^ (forced if inverted else 0)
            values[net] = (values[net] & ~forced & mask) | (wanted & forced)
            name = "u_requantizer.window_length[%d]" % index
            for register, (pin, state, function) in list(registers.items()):
                if re.sub(r"\$_[A-Z_]+_$", "", register) == name:
                    registers[register] = (pin, values[net], function)

    # Levelized by repeated passes over the gates whose inputs are known
    pending = gates
    while pending:
        left = []
        for key, pins, output in pending:
            function, names = functions[key]
            if all(pins.get(name) in values for name in names if name in pins):
                arguments = {name: values.get(pins.get(name), 0) for name in names}
                values[output] = function(arguments, mask)
            else:
                left.append((key, pins, output))
        if len(left) == len(pending):
            for key, pins, output in left:
                values.setdefault(output, generator.getrandbits(VECTORS))
            break
        pending = left
    for target, source in assigns:
        if clean(source) in values:
            values[clean(target)] = values[clean(source)]
    return values, registers, mask


# ---------------------------------------------------------------------------
# Register values and terms
# ---------------------------------------------------------------------------


class Registers:
    """Register values of the RTL, read from the flip-flops' states."""

    def __init__(self, registers, mask):
        self.bits = {}
        for name, (pin, state, function) in registers.items():
            base = re.sub(r"\$_[A-Z_]+_$", "", name)
            inverted = function.strip() == "IQN"
            self.bits[base] = (state ^ mask) if inverted else state
        self.mask = mask

    def bit(self, name):
        if name not in self.bits:
            raise KeyError("no register %s" % name)
        return self.bits[name]

    def word(self, name, width, vector):
        value = 0
        for index in range(width):
            if (self.bit("%s[%d]" % (name, index)) >> vector) & 1:
                value |= 1 << index
        return value

    def flag(self, name, vector):
        return (self.bit(name) >> vector) & 1


def qrail_terms(regs, vector, acc_width):
    """Every term of the QRAIL logic for one state, by the patched RTL."""
    r = regs
    terms = {}
    frame_valid = r.flag("u_band_clocks.frame_valid", vector)
    frame_valid_late = r.flag("u_band_clocks.frame_valid_late", vector)
    frame_start = frame_valid and not frame_valid_late
    position = r.word("u_requantizer.position", 12, vector)
    window_length = r.word("u_requantizer.window_length", 12, vector)
    window_first = frame_start or position == 0
    position_now = 0 if window_first else position
    window_last = position_now == ((window_length - 1) & 0xFFF)
    start_threshold = r.word("u_requantizer.start_threshold", 18, vector)
    threshold = r.word("u_requantizer.threshold", 18, vector)
    current = start_threshold if frame_start else threshold
    step = r.word("u_requantizer.step", 8, vector)
    target = r.word("u_requantizer.target", 13, vector)
    bit_count = r.word("u_requantizer.bit_count", 13, vector)

    def z_of(name):
        acc = r.word(name, acc_width, vector)
        if acc >> (acc_width - 1):
            acc -= 1 << acc_width
        full = acc & ((1 << 34) - 1)
        return (full >> 15) & 0x7FFFF

    bits = 0
    for name in ("u_polyphase.acc_i", "u_polyphase.acc_q"):
        z = z_of(name)
        magnitude = (~z & 0x3FFFF) if (z >> 18) & 1 else (z & 0x3FFFF)
        bits += 1 if magnitude >= current else 0
    count_sum = ((0 if window_first else bit_count) + bits) & 0x1FFF
    raised = (current + step) & 0x7FFFF
    lowered = (current - step) & 0x7FFFF
    above = count_sum > target
    below = count_sum < target
    raised_carry = bool((raised >> 18) & 1)
    lowered_borrow = bool((lowered >> 18) & 1)
    clamp_high = above and raised_carry
    clamp_low = below and lowered_borrow
    clamped = clamp_high or clamp_low
    loop_reset_n = r.flag("u_band_clocks.rst_q_n", vector)
    if not loop_reset_n:
        threshold_next = 0x400
    elif window_last:
        if above:
            threshold_next = 0x3FFFF if raised_carry else raised & 0x3FFFF
        elif below:
            threshold_next = 0 if lowered_borrow else lowered & 0x3FFFF
        else:
            threshold_next = current
    else:
        threshold_next = current
    for index in range(18):
        terms["threshold_next[%d]" % index] = bool((threshold_next >> index) & 1)
    terms["at_or_above"] = count_sum >= target
    terms["at_or_below"] = count_sum <= target
    terms["equal"] = count_sum == target
    terms["window_first"] = window_first
    terms["frame_start"] = frame_start
    terms["below_or_equal_raw"] = count_sum <= target
    terms["window_last"] = window_last
    terms["loop_step"] = bool(loop_reset_n) and window_last
    terms["above"] = above
    terms["below"] = below
    terms["raised_carry"] = raised_carry
    terms["lowered_borrow"] = lowered_borrow
    terms["clamp_high"] = clamp_high
    terms["clamp_low"] = clamp_low
    terms["clamped"] = clamped
    terms["rail_next"] = bool(loop_reset_n) and window_last and clamped
    terms["window_last_clamped"] = window_last and clamped
    terms["clamp_high_select"] = raised_carry or not (window_last and above)
    terms["clamp_low_select"] = lowered_borrow or not (window_last and below)
    terms["loop_reset_n"] = bool(loop_reset_n)

    regs_reset_n = r.flag("u_band_clocks.rst_regs_n", vector)
    address = r.word("u_band_regs.addr_port", 6, vector)
    write = r.flag("u_band_regs.we_port", vector)
    read = r.flag("u_band_regs.re_port", vector)
    data = r.word("u_band_regs.wdata_port", 32, vector)
    status = address == 9
    terms["regs_reset_n"] = bool(regs_reset_n)
    terms["status_address"] = status
    terms["status_write"] = bool(write) and status
    terms["status_clear_slip"] = bool(write) and status and bool(data & 1)
    terms["status_clear_rail"] = bool(write) and status and bool(data & 2)
    terms["status_read"] = bool(read) and status
    terms["status_read_live"] = bool(read) and status and bool(regs_reset_n)
    terms["read_live"] = bool(read) and bool(regs_reset_n)
    terms["write_data_1"] = bool(data & 2)

    # Bit 1 of the 2.0 read-back and the next state of its register
    sources = {0x00: "u_band_regs.qinv", 0x01: "u_band_regs.freq_pending[1]",
               0x02: "u_band_regs.phase_pending[1]", 0x04: "u_band_regs.qwin[1]",
               0x05: "u_band_regs.qtarget[1]", 0x06: "u_band_regs.qstep[1]",
               0x07: "u_band_regs.qthr_init[1]", 0x08: "u_requantizer.threshold[1]"}
    read_bit = r.flag(sources[address], vector) if address in sources else 0
    held = r.flag("u_band_regs.bus_rdata[1]", vector)
    terms["read_data_1_next"] = bool(regs_reset_n) and bool(read_bit if read else held)
    count = r.word("u_band_clocks.count", 4, vector)
    req_enable = r.flag("u_band_clocks.req_enable", vector)
    terms["req_enable"] = bool(req_enable)
    terms["count_2"] = bool(count & 4)
    terms["rail_step"] = bool(req_enable) and bool(count & 4)
    for index in range(6):
        terms["address[%d]" % index] = bool((address >> index) & 1)
    terms["write"] = bool(write)
    terms["read"] = bool(read)
    terms["write_data_0"] = bool(data & 1)
    for index in range(4):
        terms["count[%d]" % index] = bool((count >> index) & 1)
    return terms


# Products whose nets the ECO may take. Each group lists its factors with
# the value that the ECO's term needs; every product of up to the given
# number of them is looked for.
CUBE_GROUPS = [
    ("loop", ["window_last", "loop_reset_n", "above", "below", "equal", "raised_carry", "lowered_borrow",
              "frame_start"], 4),
    ("status", ["address[0]", "!address[1]", "!address[2]", "address[3]", "!address[4]", "!address[5]",
                "write", "read", "regs_reset_n", "write_data_1"], 8),
    ("step", ["req_enable", "count[2]", "!count[0]", "!count[1]", "!count[3]"], 5),
]


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    inputs, instances, assigns = read_netlist(args.netlist)
    cells = read_liberty(args.libs, {cell for cell, _, _ in instances})
    values, registers, mask = simulate(cells, inputs, instances, assigns, args.seed)
    regs = Registers(registers, mask)
    acc_width = len([name for name in regs.bits if name.startswith("u_polyphase.acc_i[")])
    if acc_width == 0:
        sys.exit("eco_nets: no accumulator registers found")

    signatures = {}
    for vector in range(VECTORS):
        for term, value in qrail_terms(regs, vector, acc_width).items():
            if value:
                signatures[term] = signatures.get(term, 0) | (1 << vector)
            else:
                signatures.setdefault(term, 0)

    by_signature = {}
    for net, value in values.items():
        by_signature.setdefault(value, []).append(net)

    lines = ["# Generated by scripts/eco_nets.py from %s, %d random states." % (args.netlist, VECTORS),
             "# term                  polarity  nets"]
    misses = 0
    for term, signature in signatures.items():
        if signature in (0, mask):
            print("eco_nets: term %s is constant over the states" % term)
        true_nets = sorted(by_signature.get(signature, []))
        false_nets = sorted(by_signature.get(signature ^ mask, []))
        if not true_nets and not false_nets:
            misses += 1
        lines.append("%-24s true      %s" % (term, " ".join(true_nets) or "-"))
        lines.append("%-24s inverted  %s" % (term, " ".join(false_nets) or "-"))
    lines.append("# products of terms: group, product, polarity, nets")
    import itertools
    for group, factors, most in CUBE_GROUPS:
        literals = []
        for factor in factors:
            if factor.startswith("!"):
                literals.append((factor, signatures[factor[1:]] ^ mask))
            else:
                literals.append((factor, signatures[factor]))
        for size in range(2, most + 1):
            for chosen in itertools.combinations(literals, size):
                value = mask
                for _, literal in chosen:
                    value &= literal
                if value == 0:
                    continue
                name = "&".join(factor for factor, _ in chosen)
                for polarity, wanted in (("true", value), ("inverted", value ^ mask)):
                    nets = by_signature.get(wanted)
                    if nets:
                        lines.append("%-8s %-60s %-9s %s" % (group, name, polarity, " ".join(sorted(nets))))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("eco_nets: %d terms, %d without a net, %d nets simulated" % (len(signatures), misses, len(values)))


if __name__ == "__main__":
    main()
