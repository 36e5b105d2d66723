#!/usr/bin/env python3
"""Render the signal metals of a GDS as a PNG.

usage: gds_picture.py GDS PNG [WIDTH_PX]
"""

import sys

import klayout.db as db
import klayout.lay as lay

# the kit's GDS numbers of M2 to M7, lower layers drawn first
METALS = {
    20: 0xb0c4de,
    30: 0x6495ed,
    40: 0x3cb371,
    50: 0xdaa520,
    60: 0xcd5c5c,
    70: 0x8a2be2,
}

def main():
    gds_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path, True)
    view.clear_layers()
    layout = view.active_cellview().layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in METALS or info.datatype != 0:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = node.frame_color = METALS[info.layer]
        node.dither_pattern = 0
        node.transparent = True
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main()
