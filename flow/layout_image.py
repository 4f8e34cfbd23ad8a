#!/usr/bin/env python3
"""Floorplan picture of a placed or routed database: macros, units and the M6 and M7 straps."""
import collections
import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Units, first match on the instance name
UNITS = [
    ("u_demand_acc", 0x1f77b4, "demand_acc"),
    ("u_wrf_stuff", 0xff7f0e, "wrf_stuff"),
    ("u_work_matrix", 0x8c564b, "work_matrix"),
    ("u_flag_array", 0x2ca02c, "flag_array"),
    ("u_match_array", 0x98df8a, "match_array"),
    ("g_lane", 0x17becf, "peel lanes"),
    ("u_min_tree", 0x9edae5, "min_tree"),
    ("u_peel_ctrl", 0x9467bd, "peel_ctrl"),
    ("u_sched_store", 0xc49c94, "sched_store"),
    ("u_playout", 0xd62728, "playout"),
    ("u_res_stream", 0xe377c2, "res_stream"),
    ("u_ring_node", 0xbcbd22, "ring_node"),
    ("u_cdc", 0xdbdb8d, "clock crossings"),
]
OTHER_COLOUR = 0xb0b0b0
MACRO_COLOUR = 0x404040
STRAPS = [("M6", 0xa8bad6, "M6 straps"), ("M7", 0x5a7cb0, "M7 straps")]

MARK_COLOUR = 0xff0000
MARK_UM = 1.5
LINE_UM = 0.8

WIDTH_PX = 900
TEXT_UM = 5.0
ROW_UM = 8.4
SWATCH_UM = 5.0


def unit_of(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return None


def read_boxes(path):
    die = None
    cells, macros, straps = [], [], []
    with open(path) as boxes:
        for line in boxes:
            fields = line.split()
            if fields[0] == "die":
                die = db.DBox(*map(float, fields[1:5]))
            elif fields[0] == "macro":
                macros.append(db.DBox(*map(float, fields[2:6])))
            elif fields[0] == "cell":
                cells.append((fields[1], db.DBox(*map(float, fields[2:6])), fields[6:]))
            elif fields[0] == "strap":
                straps.append((fields[2], db.DBox(*map(float, fields[3:7]))))
    return die, cells, macros, straps


# Flattened gates carry no unit name. Each takes the unit that most of its
# already known neighbours on shared nets have, round by round outwards from
# the named registers.
def assign_units(cells):
    units = [unit_of(name) for name, _, _ in cells]
    members = collections.defaultdict(list)
    for index, (_, _, nets) in enumerate(cells):
        for net in nets:
            members[net].append(index)

    for _ in range(12):
        found = {}
        for index, (_, _, nets) in enumerate(cells):
            if units[index] is not None:
                continue
            votes = collections.Counter()
            for net in nets:
                for other in members[net]:
                    if units[other] is not None:
                        votes[units[other]] += 1
            if votes:
                found[index] = votes.most_common(1)[0][0]
        if not found:
            break
        for index, unit in found.items():
            units[index] = unit
    return units


def main(boxes_path, png_path, database, marked=(), mark_label="", lines=()):
    die, cells, macros, straps = read_boxes(boxes_path)
    units = assign_units(cells)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gully_sched")
    die_layer = layout.layer(1, 0)
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
    other_layer = layout.layer(9, 0)
    macro_layer = layout.layer(2, 0)
    strap_layers = {name: layout.layer(3 + index, 0) for index, (name, _, _) in enumerate(STRAPS)}
    text_layer = layout.layer(8, 0)
    mark_layer = layout.layer(7, 0)

    top.shapes(die_layer).insert(die)
    for (_, box, _), unit in zip(cells, units):
        top.shapes(other_layer if unit is None else unit_layers[unit]).insert(box)
    for box in macros:
        top.shapes(macro_layer).insert(box)
    for layer_name, box in straps:
        top.shapes(strap_layers[layer_name]).insert(box)

    # Marked cells are drawn larger than they are, so that they show
    marked = {name.replace("\\", "") for name in marked}
    found = [box for name, box, _ in cells if name.replace("\\", "") in marked]
    if len(found) != len(marked):
        sys.exit(f"layout_image: {len(marked) - len(found)} marked cells are not in the database")
    for box in found:
        top.shapes(mark_layer).insert(box.enlarged(MARK_UM, MARK_UM))
    for x0, y0, x1, y1 in lines:
        path = db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], LINE_UM)
        top.shapes(mark_layer).insert(path)

    # Legend east of the die
    generator = db.TextGenerator.default_generator()
    magnification = TEXT_UM / generator.dheight()
    present = set(units)
    entries = [(unit_layers[index], label) for index, (_, _, label) in enumerate(UNITS) if index in present]
    if None in present:
        entries.append((other_layer, "other cells"))
    entries.append((macro_layer, "SRAM macros"))
    entries += [(strap_layers[name], label) for name, _, label in reversed(STRAPS)]
    if marked:
        entries.append((mark_layer, mark_label))
    legend_x = die.right + 6.0
    legend_top = die.top - (die.height() - ROW_UM * len(entries)) / 2
    legend_right = legend_x
    for row, (layer, label) in enumerate(entries):
        y = legend_top - ROW_UM * (row + 1)
        if layer in strap_layers.values():
            top.shapes(layer).insert(db.DBox(legend_x, y + 2.2, legend_x + SWATCH_UM, y + 2.8))
        else:
            top.shapes(layer).insert(db.DBox(legend_x, y, legend_x + SWATCH_UM, y + SWATCH_UM))
        text = generator.text(label, layout.dbu, magnification)
        text.move(db.Vector(round((legend_x + SWATCH_UM + 2.5) / layout.dbu), round(y / layout.dbu)))
        top.shapes(text_layer).insert(text)
        legend_right = max(legend_right, text.bbox().right * layout.dbu)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()

    # Later layers are drawn over earlier ones
    def add(layer_index, fill, frame):
        info = layout.get_info(layer_index)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    add(die_layer, 0xffffff, 0x000000)
    add(other_layer, OTHER_COLOUR, OTHER_COLOUR)
    for index, (_, colour, _) in enumerate(UNITS):
        add(unit_layers[index], colour, colour)
    add(macro_layer, MACRO_COLOUR, 0x000000)
    for name, colour, _ in STRAPS:
        add(strap_layers[name], colour, colour)
    add(mark_layer, MARK_COLOUR, 0x000000)
    add(text_layer, 0x000000, 0x000000)

    view.max_hier()
    frame = db.DBox(die.left - 3.0, die.bottom - 3.0, legend_right + 3.0, die.top + 3.0)
    height_px = round(WIDTH_PX * frame.height() / frame.width())
    view.save_image_with_options(png_path, WIDTH_PX, height_px, 1, 3, 0, frame, False)
    add_comment(png_path, f"Generated by flow/layout_image.py and flow/layout_image.tcl from {database}")


# A tEXt chunk after the header names the generator inside the PNG
def add_comment(png_path, text):
    with open(png_path, "rb") as image:
        data = image.read()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(png_path, "wb") as image:
        image.write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    if len(sys.argv) not in (4, 6):
        sys.exit("usage: layout_image.py BOXES PNG DATABASE [MARK_FILE LABEL]")
    # A mark file names cells, one a line, or gives "line X0 Y0 X1 Y1" in um
    names = []
    lines = []
    if len(sys.argv) == 6:
        with open(sys.argv[4]) as mark_file:
            for line in mark_file:
                fields = line.split()
                if not fields or line.startswith("#"):
                    continue
                if fields[0] == "line":
                    lines.append(tuple(float(value) for value in fields[1:5]))
                else:
                    names.append(fields[0])
    main(sys.argv[1], sys.argv[2], os.path.basename(sys.argv[3]), names, sys.argv[5] if names else "", lines)
