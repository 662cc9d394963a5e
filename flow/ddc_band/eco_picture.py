# ===========================================================================
# eco_picture.py : changed area of the ECO band as a PNG
# ===========================================================================

import os

import pya

# The 2.0 routing faded, the wires that the ECO added in strong colours by
# layer (PICTURE_WIRES: layer, net and box in um a line), and the outline
# of every used spare in red. PICTURE_WINDOW is the area shown, in um.
shown = {
    (20, 0): "#dde6ee",
    (30, 0): "#e2ede2",
    (40, 0): "#f2e2dc",
}
added = {
    "M1": ((991, 0), "#404040"),
    "M2": ((992, 0), "#1f5fbf"),
    "M3": ((993, 0), "#1f8f1f"),
    "M4": ((994, 0), "#d2691e"),
}
used_layer = (998, 0)

layout = pya.Layout()
layout.read(os.environ["PICTURE_GDS"])
top = layout.top_cell()

count = 0
with open(os.environ["PICTURE_CELLS"]) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6 or fields[0] != "used":
            raise SystemExit(f"eco_picture: unreadable line: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in fields[2:])
        top.shapes(layout.layer(*used_layer)).insert(pya.DBox(x0, y0, x1, y1).enlarged(0.1, 0.1))
        count += 1
if count == 0:
    raise SystemExit("eco_picture: no used spare to show")

wires = 0
with open(os.environ["PICTURE_WIRES"]) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6 or fields[0] not in added:
            raise SystemExit(f"eco_picture: unreadable wire line: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in fields[2:])
        top.shapes(layout.layer(*added[fields[0]][0])).insert(pya.DBox(x0, y0, x1, y1))
        wires += 1
if wires == 0:
    raise SystemExit("eco_picture: no added wire to show")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

for (layer, datatype), color in list(shown.items())[::-1]:
    properties = pya.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

for (layer, datatype), color in added.values():
    properties = pya.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

properties = pya.LayerProperties()
properties.source = f"{used_layer[0]}/{used_layer[1]}@1"
properties.frame_color = 0xE00000
properties.fill_color = 0xE00000
properties.dither_pattern = 1
properties.width = 3
view.insert_layer(view.end_layers(), properties)

view.max_hier()
x0, y0, x1, y1 = (float(value) for value in os.environ["PICTURE_WINDOW"].split())
view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
height = int(width * (y1 - y0) / (x1 - x0))
view.save_image(os.environ["PICTURE_PNG"], width, height)
print(f"picture: {os.environ['PICTURE_PNG']} {width} x {height}, {count} used spares, {wires} added wires")
