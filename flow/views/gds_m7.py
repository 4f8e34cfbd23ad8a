#!/usr/bin/env python3
"""Copies the final GDS for the hand-off, without any layer above M7."""

import shutil
import sys

import klayout.db as db

# V7, M8, V8, M9 and V9 in the kit's layer map
ABOVE_M7 = {75, 80, 85, 90, 95}


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)

    removed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in ABOVE_M7:
            removed.append(f"{info.layer}/{info.datatype}")
            layout.delete_layer(index)

    # A GDS without such layers is copied byte for byte.
    if removed:
        layout.write(target)
        print(f"gds_m7.py: removed layers {', '.join(removed)}")
    else:
        shutil.copyfile(source, target)
        print("gds_m7.py: no layer above M7, copied as it is")
    print(f"gds_m7.py: top cell {layout.top_cell().name}, {len(layout.layer_indexes())} layers")


if __name__ == "__main__":
    main()
