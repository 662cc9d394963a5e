#!/usr/bin/env python3
# ===========================================================================
# def_clock_wire.py : DEF copy with one clock net's wire moved
# ===========================================================================
"""Writes a copy of a DEF in which the first routed point of the first
clock net (USE CLOCK) is moved one database unit, for the check that must
refuse a changed clock wire."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = False
inside = False
net_lines = []
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
        if inside and not moved and text.startswith("- "):
            net_lines = []
        if inside and not moved:
            net_lines.append(line)
            if text.endswith(";"):
                body = "".join(net_lines)
                if "USE CLOCK" in body:
                    body, count = re.subn(r"\( (-?\d+) (-?\d+)", lambda m: f"( {int(m.group(1)) + 1} {m.group(2)}",
                                          body, count=1)
                    moved = count == 1
                out.write(body)
                net_lines = []
            elif not text.startswith(("- ", "+", "(", "NEW")) and not net_lines[1:]:
                out.write("".join(net_lines))
                net_lines = []
            continue
        out.write(line)
if not moved:
    raise SystemExit(f"def_clock_wire: no routed clock net in {source}")
print(f"def_clock_wire: {target}")
