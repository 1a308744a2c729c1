#!/usr/bin/env python3
"""Small PNG of a placed level: macros, registers, buffers, logic and pins in their own colours."""
import argparse

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die": 0x404040,
    "macro": 0x8c8c8c,
    "logic": 0x2f7fd0,
    "register": 0xd04a2f,
    "buffer": 0x2fa84f,
    "pin": 0xe0b000,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes", help="written by flow/scripts/picture.tcl")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS)}
    die = None
    with open(arguments.boxes) as handle:
        for line in handle:
            kind, *numbers = line.split()
            box = db.DBox(*map(float, numbers))
            if kind == "pin":
                box = box.enlarged(0.3, 0.3)
            top.shapes(layers[kind]).insert(box)
            if kind == "die":
                die = box

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for kind, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(kind)}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if kind == "die" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(die.width() * 0.02, die.height() * 0.02))
    height = int(arguments.width * die.height() / die.width()) + 16
    view.save_image(arguments.png, arguments.width, height)


if __name__ == "__main__":
    main()
