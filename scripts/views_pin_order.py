#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ("north", "west", "south")


# The pin list as {edge: [pin, ...]}, each edge in its written order.
def listed_pins(path):
    edges = {edge: [] for edge in EDGES}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            edge, pin = fields[:2]
            if edge not in edges:
                sys.exit(f"{path}: unknown edge {edge}")
            edges[edge].append(pin)
    return edges


def pin_layers(path):
    text = open(path).read()
    layers = {}
    for edge in EDGES:
        match = re.search(rf"^set {edge}_pin_layer (\S+)", text, re.M)
        if not match:
            sys.exit(f"{path}: no {edge}_pin_layer")
        layers[edge] = match.group(1)
    return layers


# Signal pins of the macro as {pin: (layer, x, y)} at the centre of the first shape, and its size.
def lef_pins(path):
    pins = {}
    size = None
    pin = None
    layer = None
    signal = True
    inside = False
    with open(path) as lines:
        for line in lines:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                inside = fields[1] == "digne_lpm"
            elif not inside:
                continue
            elif fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin, layer, signal = fields[1], None, True
            elif fields[0] == "USE" and pin:
                signal = fields[1] not in ("POWER", "GROUND")
            elif fields[0] == "LAYER" and pin:
                layer = fields[1]
            elif fields[0] == "RECT" and pin and signal and pin not in pins:
                x0, y0, x1, y1 = map(float, fields[1:5])
                pins[pin] = (layer, x0, y0, x1, y1)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    if size is None:
        sys.exit(f"{path}: no macro digne_lpm")
    return pins, size


def edge_of(shape, size):
    layer, x0, y0, x1, y1 = shape
    width, height = size
    if abs(y1 - height) < 1e-3:
        return "north"
    if abs(y0) < 1e-3:
        return "south"
    if abs(x0) < 1e-3:
        return "west"
    if abs(x1 - width) < 1e-3:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    listed = listed_pins(args.pins)
    layers = pin_layers(args.settings)
    pins, size = lef_pins(args.lef)

    misses = []
    placed = {edge: [] for edge in EDGES}
    for pin, shape in pins.items():
        edge = edge_of(shape, size)
        if edge not in placed:
            misses.append(f"{pin} lies on the {edge} of the abstract")
            continue
        layer, x0, y0, x1, y1 = shape
        placed[edge].append((pin, (x0 + x1) / 2, (y0 + y1) / 2))
        if layer != layers[edge]:
            misses.append(f"{pin} is on {layer}, the {edge} edge uses {layers[edge]}")

    # North and south run from west to east, west from north to south.
    for edge in EDGES:
        if edge == "west":
            order = [pin for pin, x, y in sorted(placed[edge], key=lambda item: -item[2])]
        else:
            order = [pin for pin, x, y in sorted(placed[edge], key=lambda item: item[1])]
        wanted = listed[edge]
        for pin in wanted:
            if pin not in pins:
                misses.append(f"{edge} pin {pin} is missing from the abstract")
        for pin in order:
            if pin not in wanted:
                listed_edge = next((other for other in EDGES if pin in listed[other]), None)
                where = f"listed on the {listed_edge} edge" if listed_edge else "not in the pin list"
                misses.append(f"{pin} is on the {edge} edge, {where}")
        common = [pin for pin in order if pin in wanted]
        expected = [pin for pin in wanted if pin in common]
        for position, (found, want) in enumerate(zip(common, expected), 1):
            if found != want:
                misses.append(f"{edge} edge order: position {position} is {found}, the pin list has {want}")

    for miss in misses:
        print(f"MISS pin_order: {miss}")
    if misses:
        return 1
    print("pin_order: " + ", ".join(f"{len(listed[edge])} {edge} pins" for edge in EDGES)
          + f" in the listed order and layers ({layers['north']}, {layers['west']}, {layers['south']}) in {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
