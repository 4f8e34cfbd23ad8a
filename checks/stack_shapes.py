"""Shapes above M7 in the final GDS, which must have none."""

import os
import re
import sys

import klayout.db as kdb

NAME = "stack_shapes"
CHECKED = ["M8", "M9", "V7", "V8", "V9", "Pad"]
REQUIRED = ["M7", "M8", "M9", "V7", "V8"]


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


results = os.environ.get("FLOW_RESULTS", "build/flow/results/asap7/gully_sched/base")
gds = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("GDS", f"{results}/6_final.gds")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
technology = f"{flow_home}/platforms/asap7/KLayout/asap7.lyt"

# Layer numbers
# The kit's technology file maps each layer and its pin and label purposes
# to GDS numbers. Every datatype of a mapped layer number is counted.
if not os.path.isfile(technology):
    fail(f"{technology} is missing")
with open(technology) as handle:
    mapping = re.findall(r"'(\w+)(?:\.\w+)?\s*:\s*(\d+)/\d+'", handle.read())
numbers = {}
for layer, number in mapping:
    numbers.setdefault(layer, set()).add(int(number))
missing = [layer for layer in REQUIRED if layer not in numbers]
if missing:
    fail(f"{', '.join(missing)} not in the layer map of {technology}")

if not os.path.isfile(gds):
    fail(f"{gds} is missing")
layout = kdb.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} can't be read: {error}")
if not layout.top_cells():
    fail(f"{gds} has no top cell")


def count(layer):
    total = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in numbers[layer]:
            continue
        for top in layout.top_cells():
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                total += 1
                shapes.next()
    return total


counts = {layer: count(layer) for layer in CHECKED if layer in numbers}
listed = [f"{layer} {counts[layer]}" if layer in counts else f"{layer} not in the layer map" for layer in CHECKED]
print(f"shapes: {', '.join(listed)}")
total = sum(counts.values())
print(f"FIGURE {NAME} {total}")
if total > 0:
    found = ", ".join(f"{layer} {number}" for layer, number in counts.items() if number)
    fail(f"{found} in {gds}")

# An empty or unrouted layout would pass the count, so M7 must carry shapes.
if count("M7") == 0:
    fail(f"no shapes on M7 in {gds}")
print(f"PASS {NAME}")
