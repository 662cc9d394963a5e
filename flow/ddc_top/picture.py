# ===========================================================================
# picture.py : placed ddc_top as a PNG, cells drawn filled
# ===========================================================================

import os
import re

import pya

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def macro_sizes(paths):
    sizes = {}
    for path in paths:
        opener = open(path)
        name = None
        for line in opener:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
        opener.close()
    return sizes


def components(def_text):
    body = def_text[def_text.index("\nCOMPONENTS"):def_text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for match in pattern.finditer(body):
        name, master, x, y, orient = match.groups()
        yield name, master, int(x), int(y), orient


def die_box(def_text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    box = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()]
    return units, box


lef_files = os.environ["PICTURE_LEFS"].split()
def_text = open(os.environ["PICTURE_DEF"]).read()
sizes = macro_sizes(lef_files)
units, die = die_box(def_text)

# ---------------------------------------------------------------------------
# Layout of boxes by kind
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("ddc_top")
kinds = {
    "die":   (layout.layer(1, 0), "#9a9a9a", 1),
    "band":  (layout.layer(2, 0), "#b7d3ea", 0),
    "sram":  (layout.layer(3, 0), "#c9e4a6", 0),
    "tap":   (layout.layer(4, 0), "#5a5a5a", 0),
    "cell":  (layout.layer(5, 0), "#d9541e", 0),
    "label": (layout.layer(6, 0), "#000000", 0),
}

top.shapes(kinds["die"][0]).insert(pya.Box(*die))

missing = set()
for name, master, x, y, orient in components(def_text):
    if master not in sizes:
        missing.add(master)
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    if master == "ddc_band":
        kind = "band"
    elif master.startswith("fakeram"):
        kind = "sram"
    elif master.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    top.shapes(kinds[kind][0]).insert(box)
    if kind in ("band", "sram"):
        unit = re.search(r"_(l1|l2|l5|e6)\b", name.replace("\\", ""))
        label = (unit.group(1).upper() if unit else name) + (" band" if kind == "band" else "")
        if kind == "sram":
            label = "SRAM " + label
        text = pya.Text(label, pya.Trans(box.center()))
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(kinds["label"][0]).insert(text)
if missing:
    raise SystemExit("picture.py: no LEF size for " + ", ".join(sorted(missing)))

# ---------------------------------------------------------------------------
# View and image
# ---------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
view.set_config("text-font", "0")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

for kind in ("die", "band", "sram", "tap", "cell", "label"):
    layer_index, color, frame_only = kinds[kind]
    info = layout.get_info(layer_index)
    properties = pya.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if frame_only else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "1400"))
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 8
view.save_image(os.environ["PICTURE_PNG"], width, height)
print(f"picture: {os.environ['PICTURE_PNG']} {width} x {height}")
