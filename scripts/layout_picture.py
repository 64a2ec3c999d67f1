#!/usr/bin/env python3
# Layout picture from instance outlines
# Usage: layout_picture.py BOXES PICTURE [WIDTH]
# Overflow markers (scripts/congestion_boxes.py) are drawn red for horizontal and black for vertical edges.

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0x76b7b2, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f]


def main():
    boxes, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

    # Read the outlines and give each kind and unit a layer
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    die = None
    with open(boxes) as handle:
        for line in handle:
            kind, unit, *numbers = line.split()
            x0, y0, x1, y1 = (float(number) for number in numbers)
            if kind == "die":
                die = (x0, y0, x1, y1)
                key = ("die", "")
            elif kind == "cell":
                key = ("cell", unit.replace("\\", ""))
            else:
                key = (kind, "")
            if key not in layers:
                layers[key] = layout.layer(len(layers) + 1, 0)
            top.shapes(layers[key]).insert(db.DBox(x0, y0, x1, y1))
    if die is None:
        sys.exit("layout picture: no die line in " + boxes)
    print(f"layout picture: {len(layers)} layers from {boxes}")

    # Draw macros dark, blocks light, and each unit in its own colour
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    units = sorted(key for key in layers if key[0] == "cell")
    for key, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        if key[0] == "die":
            colour, dither = 0x000000, 1
        elif key[0] == "sram":
            colour, dither = 0x404040, 0
        elif key[0] == "block":
            colour, dither = 0xc8c8c8, 0
        elif key[0] == "horizontal":
            colour, dither = 0xd00000, 0
        elif key[0] == "vertical":
            colour, dither = 0x000000, 0
        else:
            colour, dither = COLOURS[units.index(key) % len(COLOURS)], 0
        properties.fill_color = colour
        properties.frame_color = colour if key[0] != "block" else 0x606060
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die))
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(picture, width, height)
    print(f"layout picture: {picture}, {width} x {height}")


if __name__ == "__main__":
    main()
