#!/usr/bin/env python3
"""Give a new netlist's unnamed registers the names of their released twins.

Yosys leaves some registers without a name of the RTL (wrf_stuff's five
total_bits flops among them) and writes them as _N_, numbered in writing
order, so the same register has another name in each synthesis. After
flow/distinct_names.py the new netlist's are PREFIX_N_. This script pairs
each unnamed register of the new netlist with one of the released netlist
by a signature that holds no generated name:

- the cell type and the clock net;
- the named registers and input ports in the cone of its D input;
- the named registers its output reaches through logic;
- how many unnamed registers are in that cone and that fan-out.

A register pairs only if its signature is unique in both netlists. Each
paired instance takes the released name; nothing else in the netlist
changes. The pairs are only proposals: the equiv check proves every paired
register's next state, so a wrong pair fails there and cannot pass.

usage: register_map.py RELEASED.v NEW.v OUT.v MAP.txt [--prefix r11s]
"""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def is_register(cell_type):
    return cell_type.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))


def load(path):
    text = open(path, encoding="ascii").read()
    body = text[text.index(");") + 2:] if "module" in text else text
    insts = {}
    driver = {}
    readers = {}
    for m in CELL.finditer(body):
        cell_type, name, pins_text = m.groups()
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(pins_text))
        if not pins:
            continue
        insts[name] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                readers.setdefault(net, []).append(name)
    if not insts:
        sys.exit(f"register_map: no cells read from {path}")
    return text, insts, driver, readers


def signature(name, insts, driver, readers, unnamed):
    cell_type, pins = insts[name]
    if "D" not in pins or "CLK" not in pins:
        return None
    cone, cone_unnamed = set(), 0
    seen, stack = set(), [pins["D"]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        src = driver.get(net)
        if src is None:
            cone.add("port " + net)
            continue
        src_type, src_pins = insts[src]
        if is_register(src_type):
            if unnamed(src):
                cone_unnamed += 1
            else:
                cone.add(src)
            continue
        stack.extend(v for k, v in src_pins.items() if k not in OUTPUTS)
    fanout, fanout_unnamed = set(), 0
    seen, stack = set(), [v for k, v in pins.items() if k in OUTPUTS]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for dst in readers.get(net, []):
            dst_type, dst_pins = insts[dst]
            if is_register(dst_type):
                if unnamed(dst):
                    fanout_unnamed += 1
                else:
                    fanout.add(dst)
                continue
            stack.extend(v for k, v in dst_pins.items() if k in OUTPUTS)
    return (cell_type, pins["CLK"], tuple(sorted(cone)), cone_unnamed,
            tuple(sorted(fanout)), fanout_unnamed)


def unique_signatures(insts, driver, readers, unnamed):
    table = {}
    for name, (cell_type, _) in insts.items():
        if is_register(cell_type) and unnamed(name):
            sig = signature(name, insts, driver, readers, unnamed)
            table.setdefault(sig, []).append(name)
    return table


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("released")
    ap.add_argument("new")
    ap.add_argument("out")
    ap.add_argument("map")
    ap.add_argument("--prefix", default="r11s")
    args = ap.parse_args()

    released_unnamed = re.compile(r"_[0-9]+_").fullmatch
    new_unnamed = re.compile(re.escape(args.prefix) + r"_[0-9]+_").fullmatch
    _, r_insts, r_driver, r_readers = load(args.released)
    text, n_insts, n_driver, n_readers = load(args.new)
    if any(re.fullmatch(r"_[0-9]+_", t) for t in n_insts):
        sys.exit(f"register_map: {args.new} still holds generated names _N_; "
                 "run flow/distinct_names.py first")
    r_table = unique_signatures(r_insts, r_driver, r_readers, released_unnamed)
    n_table = unique_signatures(n_insts, n_driver, n_readers, new_unnamed)
    r_count = sum(len(v) for v in r_table.values())
    n_count = sum(len(v) for v in n_table.values())
    if r_count == 0 or n_count == 0:
        sys.exit(f"register_map: no unnamed register in {args.released if r_count == 0 else args.new}")

    pairs = []
    unpaired = []
    for sig, names in sorted(n_table.items(), key=lambda kv: kv[1]):
        twins = r_table.get(sig, [])
        if sig is not None and len(names) == 1 and len(twins) == 1:
            pairs.append((names[0], twins[0]))
        else:
            unpaired.extend(f"{n} ({len(names)} alike, {len(twins)} released)" for n in names)

    rename = dict(pairs)
    token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
    counts = {}
    for t in token.findall(text):
        if t in rename or t in rename.values():
            counts[t] = counts.get(t, 0) + 1
    for new, old in pairs:
        if counts.get(new) != 1 or old in counts:
            sys.exit(f"register_map: {new} is not named once in {args.new}, "
                     f"or {old} is taken there")
    out = token.sub(lambda m: rename.get(m.group(0), m.group(0)), text)
    with open(args.out, "w", encoding="ascii", newline="") as f:
        f.write(out)
    with open(args.map, "w", encoding="ascii") as f:
        f.write(f"# register_map.py: unnamed registers of {args.new} paired with "
                f"{args.released} by signature; generated file\n")
        f.write(f"# {len(pairs)} paired of {n_count} unnamed ({r_count} in the released netlist)\n")
        for new, old in pairs:
            f.write(f"{new} {old}\n")
        for line in unpaired:
            f.write(f"# unpaired: {line}\n")
    print(f"register_map: {len(pairs)} of {n_count} unnamed registers paired "
          f"({r_count} in the released netlist); map in {args.map}")
    for line in unpaired:
        print(f"register_map: unpaired {line}")


if __name__ == "__main__":
    main()
