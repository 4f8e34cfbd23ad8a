#!/usr/bin/env python3
"""Change of the block's Liberty arcs between two releases' timing models.

Writes the rows of the arc table in the integration notes: for clock to
output, hold and setup, the number of arcs, the median and the largest
change at the smallest load or slew (the first table value), worst of rise
and fall.
"""

import argparse
import re
import statistics
import sys

KINDS = {
    "rising_edge": ("clock to output", ("cell_rise", "cell_fall")),
    "hold_rising": ("hold at the inputs", ("rise_constraint", "fall_constraint")),
    "setup_rising": ("setup at the inputs", ("rise_constraint", "fall_constraint")),
}


def arcs(path):
    text = open(path).read()
    found = {}
    for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        pin = pin_match.group(1)
        start = pin_match.end()
        depth = 1
        end = start
        while depth and end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
            end += 1
        body = text[start:end]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            group = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            if not kind or kind.group(1) not in KINDS or not related:
                continue
            values = []
            for table in KINDS[kind.group(1)][1]:
                table_match = re.search(table + r'\(\w+\)\s*\{.*?values\("([^"]+)"', group, re.S)
                if table_match:
                    values.append(float(table_match.group(1).split(",")[0]))
            if not values:
                sys.exit(f"lib_arcs: {path}: {pin} {kind.group(1)} has no table")
            found[(kind.group(1), pin, related.group(1))] = max(values)
    if not found:
        sys.exit(f"lib_arcs: {path}: no arcs read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="earlier release's Liberty model")
    parser.add_argument("built", help="new Liberty model")
    args = parser.parse_args()
    old = arcs(args.released)
    new = arcs(args.built)
    if set(old) != set(new):
        sys.exit(f"lib_arcs: the two models have different arcs ({len(set(old) ^ set(new))} differ)")
    for kind, (label, _) in KINDS.items():
        changes = sorted((new[key] - old[key], key[1]) for key in old if key[0] == kind)
        if not changes:
            sys.exit(f"lib_arcs: no {kind} arcs")
        median = statistics.median(change for change, _ in changes)
        largest = max(changes, key=lambda item: abs(item[0]))
        print(f"{label}: {len(changes)} arcs, median {median:+.0f} ps, largest {largest[0]:+.0f} ps ({largest[1]})")


if __name__ == "__main__":
    main()
