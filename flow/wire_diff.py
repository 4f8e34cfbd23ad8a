#!/usr/bin/env python3
"""Nets whose wires differ between two DEF files of one block.

Usage: wire_diff.py BEFORE.def AFTER.def [--list FILE]

Reads the NETS section of each file (regular wiring; SPECIALNETS are left
out) and compares each net's routing statements as written. Prints the
counts of nets with the same wires, changed wires, and nets that are only in
one file, and fails on a file without a NETS section or a net that it cannot
read.
"""
import re
import sys


def nets_of(path):
    text = open(path).read()
    match = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"wire_diff: no NETS section in {path}")
    count = int(match.group(1))
    nets = {}
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            sys.exit(f"wire_diff: unread statement in {path}: {statement[:80]}")
        name = head.group(1)
        routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\b(.*?)(?=\n\s*\+\s+(?!ROUTED|FIXED|COVER|NEW)\w|\Z)",
                           statement, re.S)
        wires = " ".join(routed.group(1).split()) if routed else ""
        nets[name] = wires
    if len(nets) != count:
        sys.exit(f"wire_diff: {path} declares {count} nets and holds {len(nets)}")
    return nets


def main(argv):
    if len(argv) not in (3, 5) or (len(argv) == 5 and argv[3] != "--list"):
        sys.exit(__doc__)
    before = nets_of(argv[1])
    after = nets_of(argv[2])
    same = [n for n in before if n in after and before[n] == after[n]]
    changed = sorted(n for n in before if n in after and before[n] != after[n])
    gone = sorted(n for n in before if n not in after)
    new = sorted(n for n in after if n not in before)
    print(f"FIGURE nets_same {len(same)}")
    print(f"FIGURE nets_changed {len(changed)}")
    print(f"FIGURE nets_removed {len(gone)}")
    print(f"FIGURE nets_added {len(new)}")
    if len(argv) == 5:
        with open(argv[4], "w") as out:
            for name in changed:
                out.write(f"changed {name}\n")
            for name in gone:
                out.write(f"removed {name}\n")
            for name in new:
                out.write(f"added {name}\n")


if __name__ == "__main__":
    main(sys.argv)
