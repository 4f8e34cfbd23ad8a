#!/usr/bin/env python3
"""Give a synthesized netlist's generated names a prefix of their own.

Yosys writes every internal net and cell it did not name as _N_, numbered in
the order it writes them. Two netlists synthesized from different RTL share
that name space with other meanings: net _001146_ is divisor[6]'s output in
release 1.0's netlist and one of wrf_stuff's unnamed total_bits flops in the
netlist of the patched RTL. A register goes by its instance or its output
net when the equiv check pairs registers, so such a coincidence pairs the
wrong registers. This script renames every plain identifier of the form _N_
to PREFIX_N_ and nothing else: escaped identifiers, ports, cell types and
named nets are left as they are, and the text between identifiers is copied
byte for byte.

It refuses a netlist that already holds a name with the prefix, and checks
its own output by undoing the rename, which must give back the input byte for
byte.

usage: distinct_names.py IN.v OUT.v [--prefix r11s]
"""

import argparse
import re
import sys

# An escaped identifier runs from a backslash to the next white space; a
# plain one is a letter or _ followed by word characters and $.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
GENERATED = re.compile(r"_[0-9]+_")


def rename(text, prefix):
    count = 0

    def sub(m):
        nonlocal count
        tok = m.group(0)
        if GENERATED.fullmatch(tok):
            count += 1
            return prefix + tok
        return tok

    return TOKEN.sub(sub, text), count


def undo(text, prefix):
    generated = re.compile(re.escape(prefix) + r"_[0-9]+_")

    def sub(m):
        tok = m.group(0)
        if generated.fullmatch(tok):
            return tok[len(prefix):]
        return tok

    return TOKEN.sub(sub, text)


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("netlist")
    ap.add_argument("out")
    ap.add_argument("--prefix", default="r11s")
    args = ap.parse_args()
    if not re.fullmatch(r"[A-Za-z][A-Za-z0-9]*", args.prefix):
        sys.exit(f"distinct_names: bad prefix {args.prefix!r}")
    with open(args.netlist, "rb") as f:
        raw = f.read()
    text = raw.decode("ascii")
    taken = [t for t in TOKEN.findall(text)
             if t.startswith(args.prefix + "_") or t.startswith("\\" + args.prefix + "_")]
    if taken:
        sys.exit(f"distinct_names: {args.netlist} already holds {len(taken)} names "
                 f"with the prefix {args.prefix}_, e.g. {taken[0]}")
    out, count = rename(text, args.prefix)
    if count == 0:
        sys.exit(f"distinct_names: no generated name _N_ in {args.netlist}")
    if undo(out, args.prefix).encode("ascii") != raw:
        sys.exit("distinct_names: undoing the rename does not give back the input")
    with open(args.out, "w", encoding="ascii", newline="") as f:
        f.write(out)
    print(f"distinct_names: {count} references to generated names renamed "
          f"to {args.prefix}_N_ in {args.out}")


if __name__ == "__main__":
    main()
