#!/usr/bin/env python3
# ===========================================================================
# eco_splice.py : routed ECO nets into the start DEF
# ===========================================================================

"""Write the final DEF of a metal-only ECO and its record of changed masks.

The final DEF is the start DEF with the NETS entries of the touched and
released nets taken from the ECO's routed DEF; every other line is the
start's. The record lists each changed net with its shapes added and
removed per layer, and the masks (metal and cut layers) that any change
falls on.
"""

import argparse
import re
import sys


def sections(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit("eco_splice: %s has no NETS section" % path)
    return lines, start, end


def net_blocks(lines, start, end):
    blocks = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if name is None:
            if not text:
                continue
            if not text.startswith("- "):
                sys.exit("eco_splice: unparsed NETS line: %s" % text)
            name = text.split()[1]
            blocks[name] = [line]
            order.append(name)
        else:
            blocks[name].append(line)
        if text.endswith(";"):
            name = None
    if name is not None:
        sys.exit("eco_splice: NETS entry %s has no end" % name)
    return blocks, order


VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def shapes(block):
    """Routing shapes of one entry: wires as (layer, axis, fixed, low, high),
    vias and patches as their own text, each with the masks it lies on."""
    text = " ".join(line.strip() for line in block)
    text = text.split("+ ROUTED", 1)
    result = []
    if len(text) < 2:
        return result
    body = text[1].rstrip(" ;")
    for path in re.split(r"\s+NEW\s+", " " + body.strip()):
        path = path.strip()
        if not path:
            continue
        tokens = path.split()
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", rest)
        if not points:
            sys.exit("eco_splice: unparsed path: %s" % path)
        rect = re.search(r"RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)", rest)
        if rect:
            result.append(((layer,), ("rect", layer, points[0], rect.groups())))
            continue
        via = re.search(r"\)\s+(\w+)\s*$", rest)
        if via:
            name = via.group(1)
            match = VIA_LAYERS.match(name)
            if not match:
                sys.exit("eco_splice: via %s has no layers in its name" % name)
            low, high = match.groups()
            x, y = points[-1]
            result.append((("M%s" % low, "V%s" % low, "M%s" % high), ("via", name, x, y)))
        x, y = (int(value) for value in points[0])
        for point in points[1:]:
            nx = x if point[0] == "*" else int(point[0])
            ny = y if point[1] == "*" else int(point[1])
            if ny == y and nx != x:
                result.append(((layer,), ("wire", layer, "h", y, min(x, nx), max(x, nx))))
            elif nx == x and ny != y:
                result.append(((layer,), ("wire", layer, "v", x, min(y, ny), max(y, ny))))
            x, y = nx, ny
    return result


def covered(shape, others):
    """Whether a shape of the start is still drawn among the final shapes."""
    if shape[0] != "wire":
        return shape in others
    _, layer, axis, fixed, low, high = shape
    spans = sorted((o[4], o[5]) for o in others
                   if o[0] == "wire" and o[1] == layer and o[2] == axis and o[3] == fixed)
    reach = low
    for start, end in spans:
        if start > reach:
            break
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="touched nets, one a line, as the ECO stage lists them")
    parser.add_argument("--released", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--drawn", help="file for the added wires as boxes in um, for the picture")
    args = parser.parse_args()

    wanted = []
    for path in (args.nets, args.released):
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    wanted.append(line.split()[0])

    start_lines, start_at, start_end = sections(args.start)
    start_blocks, start_order = net_blocks(start_lines, start_at, start_end)
    routed_lines, routed_at, routed_end = sections(args.routed)
    routed_blocks, _ = net_blocks(routed_lines, routed_at, routed_end)

    names = {name.replace("\\", ""): name for name in routed_blocks}
    start_names = {name.replace("\\", ""): name for name in start_blocks}
    missing = [name for name in wanted if name.replace("\\", "") not in names]
    if missing:
        sys.exit("eco_splice: the routed DEF has no entry for %s" % " ".join(missing))

    changed = {}
    for name in wanted:
        key = name.replace("\\", "")
        new_block = routed_blocks[names[key]]
        old_block = start_blocks.get(start_names.get(key), [])
        changed[key] = (old_block, new_block)

    out_blocks = dict(start_blocks)
    order = list(start_order)
    for key, (old_block, new_block) in changed.items():
        if key in start_names:
            out_blocks[start_names[key]] = new_block
        else:
            out_blocks[names[key]] = new_block
            order.append(names[key])

    body = []
    for name in order:
        body.extend(out_blocks[name])
    header = "NETS %d ;" % len(order)
    lines = start_lines[:start_at] + [header] + body + start_lines[start_end:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    # Record of the changed shapes
    masks = {}
    rows = []
    for key in sorted(changed):
        old_block, new_block = changed[key]
        old = shapes(old_block)
        new = shapes(new_block)
        old_set = [shape for _, shape in old]
        new_set = [shape for _, shape in new]
        removed = [(masks_of, shape) for masks_of, shape in old if not covered(shape, new_set)]
        added = [(masks_of, shape) for masks_of, shape in new if not covered(shape, old_set)]
        layers = {}
        for group, index in ((added, 0), (removed, 1)):
            for mask_layers, _ in group:
                for layer in mask_layers:
                    layers.setdefault(layer, [0, 0])[index] += 1
                    masks.setdefault(layer, set()).add(key)
        kind = "new" if not old_block else ("unchanged" if not added and not removed else
                                            ("stub" if not removed else "rerouted"))
        rows.append((key, kind, layers))

    def layer_key(name):
        return (int(name[1:]), 0 if name[0] == "V" else 1) if name[0] == "V" else (int(name[1:]), -1)

    if args.drawn:
        with open(args.drawn, "w") as handle:
            for key in sorted(changed):
                old_block, new_block = changed[key]
                old_set = [shape for _, shape in shapes(old_block)]
                for _, shape in shapes(new_block):
                    if shape[0] != "wire" or covered(shape, old_set):
                        continue
                    _, layer, axis, fixed, low, high = shape
                    half = 10
                    if axis == "h":
                        box = (low - half, fixed - half, high + half, fixed + half)
                    else:
                        box = (fixed - half, low - half, fixed + half, high + half)
                    handle.write("%s %s %s\n" % (layer, key, " ".join("%.3f" % (value / 1000.0) for value in box)))

    with open(args.record, "w") as handle:
        handle.write("# Generated by scripts/eco_splice.py from %s and %s.\n" % (args.start, args.routed))
        handle.write("# net                                      change     shapes added/removed by mask\n")
        for key, kind, layers in rows:
            text = " ".join("%s+%d/-%d" % (layer, counts[0], counts[1])
                            for layer, counts in sorted(layers.items(), key=lambda item: layer_key(item[0])))
            handle.write("%-42s %-10s %s\n" % (key, kind, text or "-"))
        handle.write("# changed masks and the nets that change them\n")
        for layer in sorted(masks, key=layer_key):
            handle.write("mask %-4s %3d nets: %s\n" % (layer, len(masks[layer]), " ".join(sorted(masks[layer]))))
    print("eco_splice: %d nets replaced or added, masks changed: %s"
          % (len(changed), " ".join(sorted(masks, key=layer_key))))


if __name__ == "__main__":
    main()
