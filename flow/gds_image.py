#!/usr/bin/env python3
"""Picture of the routed GDS, one colour a metal layer from M2 to M7."""
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer of each metal in the ASAP7 layer map, and its colour
METALS = [
    ("M2", 20, 0x1f77b4),
    ("M3", 30, 0x2ca02c),
    ("M4", 40, 0xff7f0e),
    ("M5", 50, 0x9467bd),
    ("M6", 60, 0xd62728),
    ("M7", 70, 0x8c564b),
]


def main(gds_path, png_path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(gds_path, False)
    layout = view.active_cellview().layout()
    present = {(info.layer, info.datatype) for info in layout.layer_infos()}
    missing = [name for name, number, _ in METALS if (number, 0) not in present]
    if missing:
        sys.exit(f"gds_image: no shapes layer for {', '.join(missing)} in {gds_path}")

    view.clear_layers()
    for name, number, colour in METALS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1600, 1150)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
