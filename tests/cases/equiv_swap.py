# ===========================================================================
# equiv_swap.py : bad input, two write-data bits swapped in the netlist
# ===========================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
bits = [m for m in re.finditer(r"\(bus_wdata\[(1|2)\]\)", text)]
if len(bits) < 2:
    sys.exit("equiv_swap.py: bus_wdata[1] and [2] are not both read by a cell")
first = next(m for m in bits if m.group(1) == "1")
second = next(m for m in bits if m.group(1) == "2")
swapped = {first.start(): "(bus_wdata[2])", second.start(): "(bus_wdata[1])"}
out, last = [], 0
for start in sorted(swapped):
    length = first.end() - first.start() if start == first.start() else second.end() - second.start()
    out.append(text[last:start])
    out.append(swapped[start])
    last = start + length
out.append(text[last:])
open(target, "w").write("".join(out))
