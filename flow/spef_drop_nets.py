#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of some nets."""

import argparse
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    names = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = unescape(fields[1])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                token = line.split()[1]
                name = names.get(token, unescape(token))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    missing = sorted(wanted - dropped)
    if missing:
        print(f"spef_drop_nets: no parasitics for {' '.join(missing)}")
        sys.exit(1)
    print(f"spef_drop_nets: {len(dropped)} nets dropped")


if __name__ == "__main__":
    main()
