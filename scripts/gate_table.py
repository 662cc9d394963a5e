#!/usr/bin/env python3
# ===========================================================================
# gate_table.py : register clock gate table from activity and netlists
# ===========================================================================

import argparse
import collections
import pathlib
import re
import sys

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

PIN_UW = 1.1
GATE_UW = 2.2
MAX_PINS = 24
CLOCK_RATIO = {
    "clk_fs": 1.0,
    "clk_h": 0.5,
    "clk_q": 0.25,
    "clk_cfg": 888.889 / 10000.0,
}
RESET_TERMS = ("!rst_n", "sample_reset", "port_reset", "divided_reset")
BAND_INSTANCE = "u_band_l1"
BAND_PLACEMENTS = ("u_band_l1", "u_band_l2", "u_band_l5", "u_band_e6")
PREFIX = "u_cg_"


def fail(message):
    sys.exit(f"gate_table.py: {message}")


# ---------------------------------------------------------------------------
# Activity log
# ---------------------------------------------------------------------------

START_RE = re.compile(r"^GATE_START (\S+)$")
LINE_RE = re.compile(r"^GATE (\S+) edges (\d+) enabled (\d+)$")


def gate_path(path):
    """Path below the bench's dut, without the probe."""
    parts = path.split(".")
    if len(parts) < 4 or parts[0] != "ddc_tb" or parts[1] != "dut" or parts[-1] != "u_activity":
        fail(f"activity: unexpected instance path {path}")
    return ".".join(parts[2:-1])


def read_activity(path):
    started = set()
    counts = {}
    text = pathlib.Path(path).read_text().splitlines()
    for number, line in enumerate(text, 1):
        if not line.startswith("GATE"):
            continue
        match = START_RE.match(line)
        if match:
            started.add(gate_path(match.group(1)))
            continue
        match = LINE_RE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        name = gate_path(match.group(1))
        edges, enabled = int(match.group(2)), int(match.group(3))
        if name in counts:
            fail(f"{path}:{number}: {name} reported twice")
        if edges == 0:
            fail(f"{path}:{number}: the clock of {name} never rose")
        if enabled > edges:
            fail(f"{path}:{number}: {name} enabled at more edges than it saw")
        counts[name] = (edges, enabled)
    if not started:
        fail(f"{path}: no gate started")
    silent = sorted(started - set(counts))
    if silent:
        fail(f"{path}: no closing line from {len(silent)} gates, first {silent[0]}")
    stray = sorted(set(counts) - started)
    if stray:
        fail(f"{path}: closing line without a start from {stray[0]}")
    if not any(f".{PREFIX}" in f".{name}" for name in counts):
        fail(f"{path}: no register clock gate")
    return counts


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN_RE = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


def read_netlist(path):
    """Gates and their clock pin counts: {gate path: (input clock net, pins)}."""
    cells = []
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        if current is None:
            match = INSTANCE_RE.match(line)
            if match and match.group(1) not in ("module",):
                current = [match.group(1), match.group(2).lstrip("\\"), {}]
            continue
        if line.strip() == ");":
            cells.append(current)
            current = None
            continue
        match = PIN_RE.match(line)
        if match:
            current[2][match.group(1)] = match.group(2).strip()
    if current is not None:
        fail(f"{path}: netlist ends inside an instance")

    sinks = collections.Counter()
    for master, _name, pins in cells:
        if master.startswith("ICG"):
            continue
        if "CLK" in pins:
            sinks[pins["CLK"]] += 1

    gates = {}
    for master, name, pins in cells:
        if not master.startswith("ICG"):
            continue
        parts = name.split(".")
        if len(parts) < 2 or parts[-1] != "u_icg" or not parts[-2].startswith(PREFIX):
            continue
        gate = ".".join(parts[:-1])
        for pin in ("GCLK", "CLK", "ENA", "SE"):
            if pin not in pins:
                fail(f"{path}: {name} has no {pin} pin")
        if pins["SE"] != "scan_en":
            fail(f"{path}: {name} takes {pins['SE']} on its test pin, not scan_en")
        gates[gate] = (pins["CLK"], sinks[pins["GCLK"]])
    if not gates:
        fail(f"{path}: no {PREFIX} gate")
    return gates


# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------

GATE_RE = re.compile(r"clock_gate\s+(" + PREFIX + r"\w+)\s*\((.*?)\);", re.S)
CONNECT_RE = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)


def read_rtl(files):
    """Enable of every gate by module and instance name."""
    gates = {}
    for path in files:
        text = pathlib.Path(path).read_text()
        module = re.search(r"^module\s+(\w+)", text, re.M)
        if not module:
            fail(f"{path}: no module")
        for match in GATE_RE.finditer(text):
            connections = {}
            for pin, value in CONNECT_RE.findall(match.group(2).strip()):
                connections[pin] = " ".join(value.split())
            for pin in ("clk_in", "enable", "test_enable", "clk_out"):
                if pin not in connections:
                    fail(f"{path}: {match.group(1)} has no {pin} connection")
            if connections["test_enable"] != "scan_en":
                fail(f"{path}: {match.group(1)} has {connections['test_enable']} on test_enable")
            key = (module.group(1), match.group(1))
            if key in gates:
                fail(f"{path}: {match.group(1)} twice in {module.group(1)}")
            gates[key] = connections
    return gates


def split_enable(text):
    """Load condition and reset term of an enable."""
    terms = [term.strip() for term in re.split(r"\|\|(?![^()]*\))", text)]
    resets = [term for term in terms if term in RESET_TERMS]
    if len(resets) > 1:
        fail(f"enable {text} has two reset terms")
    loads = [term for term in terms if term not in RESET_TERMS]
    if not loads:
        fail(f"enable {text} has no load condition")
    if len(loads) == 1 and loads[0].startswith("(") and loads[0].endswith(")"):
        loads[0] = loads[0][1:-1]
    return " || ".join(loads), (resets[0] if resets else "")


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

UNIT_OF_INSTANCE = {
    "u_band_regs": "band_regs", "u_nco": "nco", "u_requantizer": "requantizer",
    "u_halfband_fs": "halfband_fs", "u_halfband_h": "halfband_h",
    "u_agc_wideband": "agc_wideband", "u_reg_bridge": "reg_bridge",
    "u_coef_access": "coef_access", "u_coef_sequencer": "coef_sequencer",
}


def rst_table(header, rows, numeric):
    """A simple table; the columns in numeric are right-aligned."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]

    def line(values):
        cells = [str(v).rjust(w) if i in numeric else str(v).ljust(w)
                 for i, (v, w) in enumerate(zip(values, widths))]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def level_rows(level, netlist_gates, activity, rtl_gates):
    rows = []
    total = 0.0
    for gate in sorted(netlist_gates):
        clock_net, pins = netlist_gates[gate]
        if pins == 0:
            fail(f"{level}: {gate} drives no clock pin")
        if pins > MAX_PINS:
            fail(f"{level}: {gate} drives {pins} clock pins, more than {MAX_PINS}")
        top_unit = gate.split(".")[0]
        if top_unit not in UNIT_OF_INSTANCE:
            fail(f"{level}: {gate} lies in no known unit")
        module = UNIT_OF_INSTANCE[top_unit]
        name = gate.split(".")[-1]
        if (module, name) not in rtl_gates:
            fail(f"{level}: {gate} is not in the RTL of {module}")
        connections = rtl_gates[(module, name)]
        clock = connections["clk_in"]
        if clock not in CLOCK_RATIO:
            fail(f"{level}: {gate} on unknown clock {clock}")
        key = f"{BAND_INSTANCE}.{gate}" if level == "band" else gate
        if key not in activity:
            fail(f"{level}: no activity line for {key}")
        edges, enabled = activity[key]
        rate = enabled / edges
        ratio = CLOCK_RATIO[clock]
        saved = pins * PIN_UW * (1.0 - rate) * ratio - GATE_UW * ratio
        total += saved
        load, reset = split_enable(connections["enable"])
        rows.append([module, gate, clock, pins, f"``{load}``", f"``{reset}``" if reset else "none",
                     f"{rate:.4f}", f"{saved:.2f}"])
    return rows, total


def command_table(args):
    activity = read_activity(args.activity)
    band = read_netlist(args.band_netlist)
    top = read_netlist(args.top_netlist)
    rtl = read_rtl(args.rtl)

    # Every gate of the netlists has a line, and every line a gate
    expected = {f"{placement}.{gate}" for placement in BAND_PLACEMENTS for gate in band} | set(top)
    missing = sorted(expected - set(activity))
    if missing:
        fail(f"no activity line for {len(missing)} gates, first {missing[0]}")
    extra = sorted(set(activity) - expected)
    if extra:
        fail(f"activity of {len(extra)} gates that no netlist holds, first {extra[0]}")
    used = {(UNIT_OF_INSTANCE.get(g.split(".")[0]), g.split(".")[-1]) for g in list(band) + list(top)}
    unused = sorted(set(rtl) - used)
    if unused:
        fail(f"{unused[0][1]} of {unused[0][0]} is in no netlist")

    band_rows, band_total = level_rows("band", band, activity, rtl)
    top_rows, top_total = level_rows("top", top, activity, rtl)

    header = ["unit", "instance", "clock", "bits", "enable", "reset term", "activity", "saved uW"]
    numeric = {3, 6, 7}
    out = [
        ".. Generated by scripts/gate_table.py (make gate-table) from the workload's gate",
        ".. activity and the synthesized netlists of both levels; do not edit by hand.",
        "",
        f"Register clock gates of ddc_band, activity of {BAND_INSTANCE}",
        "",
    ]
    out += rst_table(header, band_rows, numeric)
    out += ["", "Register clock gates of ddc_top's own cells", ""]
    out += rst_table(header, top_rows, numeric)

    band_after = args.band_mw - band_total / 1000.0
    top_after = args.top_mw - top_total / 1000.0
    summary = [
        ["ddc_band", len(band_rows), sum(r[3] for r in band_rows), f"{band_total / 1000.0:.4f}",
         f"{args.band_mw:.4f}", f"{band_after:.4f}"],
        ["ddc_top own cells", len(top_rows), sum(r[3] for r in top_rows), f"{top_total / 1000.0:.4f}",
         f"{args.top_mw:.4f}", f"{top_after:.4f}"],
    ]
    out += ["", "Clock pin power saved per level at SS on the workload", ""]
    out += rst_table(["level", "gates", "bits", "saved mW", "1.2 mW", "predicted mW"], summary, {1, 2, 3, 4, 5})

    pathlib.Path(args.output).write_text("\n".join(out) + "\n")
    print(f"gate_table: band {len(band_rows)} gates save {band_total:.1f} uW, predicted {band_after:.4f} mW; "
          f"top {len(top_rows)} gates save {top_total:.1f} uW, predicted {top_after:.4f} mW")


def command_check(args):
    activity = read_activity(args.activity)
    gates = [name for name in activity if f".{PREFIX}" in f".{name}"]
    print(f"gate_activity: {len(gates)} gates, each with its line")


def main():
    parser = argparse.ArgumentParser(description="register clock gate table")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--activity", required=True)
    table = commands.add_parser("table")
    table.add_argument("--activity", required=True)
    table.add_argument("--band-netlist", required=True)
    table.add_argument("--top-netlist", required=True)
    table.add_argument("--band-mw", type=float, required=True)
    table.add_argument("--top-mw", type=float, required=True)
    table.add_argument("--rtl", nargs="+", required=True)
    table.add_argument("--output", required=True)
    args = parser.parse_args()
    for name in ("activity", "band_netlist", "top_netlist"):
        path = getattr(args, name, None)
        if path is not None and not pathlib.Path(path).is_file():
            fail(f"missing file {path}")
    if args.command == "check":
        command_check(args)
    else:
        command_table(args)


if __name__ == "__main__":
    main()
