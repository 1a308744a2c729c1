#!/usr/bin/env python3
"""Picture of a level's GDS: routing layers M3 to M7 and the macros' outlines, as a small PNG."""
import argparse

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layer numbers of the routing layers, with a colour each
ROUTING = [(30, 0x4a90d9, "M3"), (40, 0x50b050, "M4"),
           (50, 0xe0a030, "M5"), (60, 0xd04040, "M6"), (70, 0xa050c0, "M7")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(arguments.gds, False)
    view.clear_layers()
    for number, colour, name in ROUTING:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.transparent = True
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()

    cell = view.cellview(index).layout().top_cell()
    box = cell.dbbox()
    view.zoom_box(box)
    height = max(100, int(arguments.width * box.height() / box.width()))
    view.save_image(arguments.png, arguments.width, height)
    print(f"gds_picture: {arguments.png}, {arguments.width} x {height}")


if __name__ == "__main__":
    main()
