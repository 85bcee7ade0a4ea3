import re

import pya

# LAYOUT
layout_view = pya.LayoutView()
layout_view.load_layout(gds_file, 0)
layout_view.load_layer_props(layer_properties)
layout_view.max_hier()

# Only the routing layers are shown, because the fillers' implant and well layers cover the
# whole band.
shown = re.compile(r"\bM[2-7] drawing$")
layers = layout_view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = bool(shown.search(properties.name))
    layout_view.set_layer_properties(layers, properties)
    layers.next()
layout_view.zoom_fit()

# IMAGE
# The height follows the die's aspect, so the picture is not stretched.
box = layout_view.active_cellview().cell.bbox()
height = round(int(width) * box.height() / box.width())
layout_view.save_image(image_file, int(width), height)
