# Draws the boxes written by layout_picture.tcl into a PNG, one colour for each unit.
# usage: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE.txt -rd png=FILE.png
import pya

colours = {
    "die": 0xe8e8e8,
    "macro": 0x606060,
    "lane": 0x2f7fd0,
    "arbiter": 0xd04040,
    "update": 0x30a050,
    "crossbar": 0xe0a020,
    "port": 0x9050c0,
    "register": 0x20b0b0,
    "other": 0xb0b0b0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {group: layout.layer(number, 0) for number, group in enumerate(colours)}

# BOXES
with open(boxes) as text:
    for line in text:
        group, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0) // 4, int(y0) // 4, int(x1) // 4, int(y1) // 4)
        top.shapes(layers[group]).insert(box)

# VIEW
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for group, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(group)}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
size = view.cellview(index).layout().top_cell().bbox()
width = 800
view.save_image(png, width, int(width * size.height() / size.width()))
print(f"wrote {png}")
