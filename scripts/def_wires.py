#!/usr/bin/env python3
# ===========================================================================
# def_wires.py : which nets' wires an ECO changed, from two DEFs
# ===========================================================================
"""Compare the NETS section of a final DEF with its start, net by net, and
fail if a net's wires or connections changed that is not on the list of
nets that the stage rerouted, if any clock net changed at all, or if a
net is in one DEF only. A clock net is one marked USE CLOCK or one that
reaches a CLK or GCLK pin.
"""

import argparse
import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside or not text:
                continue
            if text.startswith("- ") and name is None:
                name = text.split()[1].replace("\\", "")
                lines = [text]
            elif name is not None:
                lines.append(text)
            if name is not None and text.endswith(";"):
                nets[name] = "\n".join(lines)
                name = None
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    return nets


def is_clock(body):
    return "USE CLOCK" in body or " CLK )" in body or " GCLK )" in body


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--rerouted", required=True, help="nets that the stage rerouted, one a line")
    args = parser.parse_args()
    try:
        start = read_nets(args.start)
        final = read_nets(args.final)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL wires: {error}")
    rerouted = {line.strip().replace("\\", "") for line in open(args.rerouted) if line.strip()}
    failures = []
    if set(start) != set(final):
        failures.append(f"{len(set(start) ^ set(final))} nets are in one DEF only")
    changed = sorted(n for n in start if n in final and start[n] != final[n])
    clocks = [n for n in changed if is_clock(start[n]) or is_clock(final[n])]
    stray = [n for n in changed if n not in rerouted]
    if clocks:
        failures.append(f"{len(clocks)} clock nets changed, such as {clocks[0]}")
    if stray:
        failures.append(f"{len(stray)} changed nets were not rerouted by the stage, such as {stray[0]}")
    clock_count = sum(1 for n in start if is_clock(start[n]))
    if failures:
        for line in failures:
            print("  " + line)
        sys.exit(f"FAIL wires: {args.final} against {args.start}")
    print(f"ok   wires: {len(changed)} of {len(start)} nets changed, all rerouted by the stage "
          f"({len(rerouted)} listed); none of the {clock_count} clock nets changed")


if __name__ == "__main__":
    main()
