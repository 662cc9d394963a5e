#!/usr/bin/env python3
# ===========================================================================
# def_move_cell.py : DEF copy with one placed cell moved
# ===========================================================================
"""Writes a copy of a DEF in which the first placed component is moved one
database unit east, for the checks that must refuse a changed layout."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = False
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if not moved:
            match = re.match(r"(.*\+ PLACED \( )(-?\d+)( -?\d+ \) .*)", line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}\n"
                moved = True
        out.write(line)
if not moved:
    raise SystemExit(f"def_move_cell: no placed component in {source}")
print(f"def_move_cell: {target}")
