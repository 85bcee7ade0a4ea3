import pya

units = {
    "lane": ("search lanes", 0x2f7fd0),
    "crossbar": ("crossbar, bank arbiters", 0xd04040),
    "update": ("update engine", 0x30a050),
    "allocator": ("free-slot allocator", 0xe08a10),
    "result": ("result collector", 0x9050c0),
    "register": ("register port", 0x10b0b0),
    "dispatcher": ("dispatcher", 0xe050b0),
    "other": ("clock tree, other", 0xa8a8a8),
}
pin_labels = {
    "update": "update command",
    "response": "update response",
    "lookup": "lookup",
    "result": "result",
    "ahb_in": "AHB-Lite in",
    "clock": "clocks, resets",
    "ahb_out": "AHB-Lite out",
    "scan": "scan",
}

# Sizes in um of the drawing, which keeps the database's coordinates in nm.
pin_length = 3.0
label_height = 5.0
macro_label_height = 8.0
legend_height = 5.0
legend_gap = 14.0
legend_columns = 3

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
styles = []


def layer(fill, frame, hollow=False, width=1):
    index = layout.layer(len(styles), 0)
    styles.append((len(styles), fill, frame, hollow, width))
    return index


def nm(value):
    return int(round(value / layout.dbu))


# Layers are drawn in the order they are created, so later ones lie on top.
die_layer = layer(0xf4f4f4, 0x303030, width=2)
core_layer = layer(0, 0x909090, hollow=True)
unit_layers = {unit: layer(colour, colour) for unit, (_, colour) in units.items()}
macro_layer = layer(0xd8d8d8, 0x404040, width=2)
pin_layer = layer(0x202020, 0x202020)
text_layer = layer(0x202020, 0x202020)

# TEXT
generator = pya.TextGenerator.default_generator()


def text(string, x, y, height, align="center"):
    """Draws the string with its box centred on y and placed on x by align."""
    region = generator.text(string, layout.dbu, height / generator.dheight())
    box = region.bbox()
    if align == "center":
        dx = nm(x) - box.center().x
    elif align == "right":
        dx = nm(x) - box.right
    else:
        dx = nm(x) - box.left
    region.move(dx, nm(y) - box.center().y)
    top.shapes(text_layer).insert(region)
    return region.bbox()


# OUTLINE AND CELLS
pins = {}
with open(boxes) as lines:
    for line in lines:
        fields = line.split()
        kind = fields[0]
        if kind == "die":
            die = pya.Box(*map(int, fields[1:]))
            top.shapes(die_layer).insert(die)
        elif kind == "core":
            top.shapes(core_layer).insert(pya.Box(*map(int, fields[1:])))
        elif kind == "cell":
            top.shapes(unit_layers[fields[1]]).insert(pya.Box(*map(int, fields[2:])))
        elif kind == "macro":
            box = pya.Box(*map(int, fields[2:]))
            top.shapes(macro_layer).insert(box)
            bank, column = fields[1].split("/")
            centre = box.center().x * layout.dbu
            upper = (box.top - box.height() // 3) * layout.dbu
            text(bank, centre, upper + 0.8 * macro_label_height, macro_label_height)
            text(column, centre, upper - 0.8 * macro_label_height, macro_label_height)
        elif kind == "pin":
            group, edge = fields[1:3]
            pins.setdefault((group, edge), []).append(pya.Box(*map(int, fields[3:])))
        else:
            raise ValueError(f"unknown line in {boxes}: {line.strip()}")

# PINS
# The pin shapes are far smaller than a pixel, so each is drawn as a tick outside its edge.
outward = {"north": (0, 1), "south": (0, -1), "west": (-1, 0), "east": (1, 0)}
for (group, edge), shapes in pins.items():
    dx, dy = outward[edge]
    for shape in shapes:
        centre = shape.center()
        if dy:
            base = die.top if dy > 0 else die.bottom
            tick = pya.Box(centre.x - nm(0.3), base, centre.x + nm(0.3), base + dy * nm(pin_length))
        else:
            base = die.right if dx > 0 else die.left
            tick = pya.Box(base, centre.y - nm(0.3), base + dx * nm(pin_length), centre.y + nm(0.3))
        top.shapes(pin_layer).insert(tick)
    span = pya.Box()
    for shape in shapes:
        span += shape
    gap = pin_length + 1.0 + label_height / 2
    label = pin_labels[group]
    if edge == "north":
        text(label, span.center().x * layout.dbu, die.top * layout.dbu + gap, label_height)
    elif edge == "south":
        text(label, span.center().x * layout.dbu, die.bottom * layout.dbu - gap, label_height, "left")
    elif edge == "west":
        text(label, die.left * layout.dbu - pin_length - 1.5, span.center().y * layout.dbu, label_height, "right")
    else:
        text(label, die.right * layout.dbu + pin_length + 1.5, span.center().y * layout.dbu, label_height, "left")

# LEGEND
swatch = legend_height * 1.2
column_width = die.width() * layout.dbu / legend_columns
row_pitch = legend_height * 2.2
legend_top = die.bottom * layout.dbu - legend_gap - row_pitch / 2
entries = [(label, unit_layers[unit]) for unit, (label, _) in units.items()]
entries.append(("SRAM macro", macro_layer))
for number, (label, index) in enumerate(entries):
    x = die.left * layout.dbu + (number % legend_columns) * column_width
    y = legend_top - (number // legend_columns) * row_pitch
    top.shapes(index).insert(pya.Box(nm(x), nm(y - swatch / 2), nm(x + swatch), nm(y + swatch / 2)))
    text(label, x + swatch + 2.0, y, legend_height, "left")

# VIEW
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, fill, frame, hollow, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

world = top.dbbox().enlarged(3.0, 3.0)
width = 800
height = round(width * world.height() / world.width())
view.save_image_with_options(png, width, height, 0, 2, 0, world, False)
print(f"wrote {png}")
