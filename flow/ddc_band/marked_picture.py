# ===========================================================================
# marked_picture.py : routed band as a PNG with spare cells and clock gates
# ===========================================================================

import os

import pya

# ---------------------------------------------------------------------------
# Layers and marked cells
# ---------------------------------------------------------------------------

# Routing layers as in the band picture, faded, with the outline of every
# marked cell drawn over them: spare cells in red, register clock gates in
# blue. PICTURE_CELLS lists one cell a line: class, name and its box in um.
shown = {
    (100, 0): "#c8c8c8",
    (20, 0):  "#9fbfdf",
    (30, 0):  "#a7d1a7",
    (40, 0):  "#ecaa8f",
    (50, 0):  "#d89fd8",
    (60, 0):  "#e4d193",
}
classes = {
    "spare": ((998, 0), 0xE00000),
    "gate":  ((999, 0), 0x0030E0),
}

layout = pya.Layout()
layout.read(os.environ["PICTURE_GDS"])
top = layout.top_cell()

counts = dict.fromkeys(classes, 0)
with open(os.environ["PICTURE_CELLS"]) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6 or fields[0] not in classes:
            raise SystemExit(f"marked_picture: unreadable line: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in fields[2:])
        layer = layout.layer(*classes[fields[0]][0])
        top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1).enlarged(0.15, 0.15))
        counts[fields[0]] += 1
for name, count in counts.items():
    if count == 0:
        raise SystemExit(f"marked_picture: no {name} cell to show")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

for (layer, datatype), color in shown.items():
    properties = pya.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if layer == 100 else 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

for (layer, datatype), color in classes.values():
    properties = pya.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)

# ---------------------------------------------------------------------------
# Image of the whole band
# ---------------------------------------------------------------------------

view.max_hier()
view.zoom_fit()
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
box = top.dbbox()
height = int(width * box.height() / box.width()) + 8
view.save_image(os.environ["PICTURE_PNG"], width, height)
print(f"picture: {os.environ['PICTURE_PNG']} {width} x {height}, "
      + ", ".join(f"{count} {name} cells" for name, count in counts.items()))
