# ============================================================================
# draw_boxes.py
# PNG of grouped instance boxes, drawn by KLayout
# ============================================================================
import json
import os

import pya

colours = {
    "tile": 0x4a7fd0, "sram": 0x808080, "lane 0": 0xd04a4a, "lane 1": 0xe09a30,
    "lane 2": 0x4ab04a, "lane 3": 0x8a4ad0, "drain": 0x30b0c0, "ingest": 0xd0a030,
    "result": 0x40a060, "taps": 0xc060a0, "control": 0x6060d0, "memories": 0xa0a040,
    "clock": 0x000000, "fill": 0xe8e8e8, "other": 0xb0b0b0,
}

with open(os.environ["BOXES"]) as handle:
    data = json.load(handle)

# ---- shapes
layout = pya.Layout()
layout.dbu = 1.0 / data["dbu"]
top = layout.create_cell("picture")
layers = {}
for index, name in enumerate(colours):
    layers[name] = layout.layer(index + 1, 0, name)

die = data["die"]
top.shapes(layout.layer(100, 0, "die")).insert(pya.Box(*die))
for group, x0, y0, x1, y1 in data["boxes"]:
    top.shapes(layers.get(group, layers["other"])).insert(pya.Box(x0, y0, x1, y1))

# ---- view
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = properties.source_name
    colour = colours.get(name, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour if name != "fill" else 0xe8e8e8
    properties.dither_pattern = 0 if name not in ("die",) else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.max_hier()
view.zoom_fit()
size = int(os.environ.get("SIZE", "600"))
view.save_image(os.environ["PNG"], size, size)
