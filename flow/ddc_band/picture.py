# ===========================================================================
# picture.py : routed ddc_band as a PNG from its GDS
# ===========================================================================

import os

import pya

# ---------------------------------------------------------------------------
# Layers shown
# ---------------------------------------------------------------------------

# Routing layers only, with the cell rows as a light boundary, so the
# picture stays readable and small.
shown = {
    (100, 0): ("#9a9a9a", 1),
    (20, 0):  ("#3f7fbf", 0),
    (30, 0):  ("#4fa34f", 0),
    (40, 0):  ("#d9541e", 0),
    (50, 0):  ("#b03fb0", 0),
    (60, 0):  ("#c9a227", 0),
}

layout = pya.Layout()
layout.read(os.environ["PICTURE_GDS"])
top = layout.top_cell()

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

for (layer, datatype), (color, frame_only) in shown.items():
    properties = pya.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1 if frame_only else 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

# ---------------------------------------------------------------------------
# Image
# ---------------------------------------------------------------------------

view.max_hier()
view.zoom_fit()
box = top.bbox()
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
height = int(width * box.height() / box.width()) + 8
view.save_image(os.environ["PICTURE_PNG"], width, height)
print(f"picture: {os.environ['PICTURE_PNG']} {width} x {height}")
