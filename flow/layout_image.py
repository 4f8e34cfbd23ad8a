#!/usr/bin/env python3
"""Layout picture of a placed or routed database, cells coloured by unit."""
import sys

import klayout.db as db
import klayout.lay as lay

# Unit colours, first match on the instance name
UNITS = [
    ("u_demand_acc", 0x1f77b4),
    ("u_wrf_stuff", 0xff7f0e),
    ("u_work_matrix", 0x8c564b),
    ("u_flag_array", 0x2ca02c),
    ("u_match_array", 0x98df8a),
    ("g_lane", 0x17becf),
    ("u_min_tree", 0x9edae5),
    ("u_peel_ctrl", 0x9467bd),
    ("u_sched_store", 0xc49c94),
    ("u_playout", 0xd62728),
    ("u_res_stream", 0xe377c2),
    ("u_ring_node", 0xbcbd22),
    ("u_cdc", 0xdbdb8d),
    ("", 0xb0b0b0),
]
MACRO_COLOUR = 0x404040


def main(boxes_path, png_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gully_sched")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)

    with open(boxes_path) as boxes:
        for line in boxes:
            fields = line.split()
            if fields[0] == "die":
                x1, y1, x2, y2 = map(float, fields[1:5])
                top.shapes(die_layer).insert(db.DBox(x1, y1, x2, y2))
                continue
            kind, name = fields[0], fields[1]
            box = db.DBox(*map(float, fields[2:6]))
            if kind == "macro":
                top.shapes(macro_layer).insert(box)
                continue
            for index, (prefix, _) in enumerate(UNITS):
                if name.startswith(prefix):
                    top.shapes(layers[index]).insert(box)
                    break

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()

    def add(layer_number, colour, frame):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_number}/0"
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    add(101, 0xffffff, 0x000000)
    for index, (_, colour) in enumerate(UNITS):
        add(index + 1, colour, colour)
    add(100, MACRO_COLOUR, 0x000000)

    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1200, 900)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
