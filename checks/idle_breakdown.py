#!/usr/bin/env python3
"""Cell power of a sign-off power run, by group, for the idle record."""
import argparse
import collections
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    """Cell and pin nets of every instance in a flat Verilog netlist."""
    text = open(path).read()
    cells = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    return cells, drivers


def gated(name, cells, drivers, pin="CLK"):
    """True when a clock gate lies between the pin and its clock port."""
    net = cells[name][1].get(pin)
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return False
        cell, pins = cells[driver]
        if cell.startswith("ICG"):
            return True
        net = pins.get("A")
    raise SystemExit(f"idle_breakdown: no clock source found for {name}")


def unit_of(name):
    match = re.match(r"(u_\w+|g_\w+\[\d+\]\.u_\w+)", name)
    return re.sub(r"\[\d+\]", "[*]", match.group(1)) if match else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("netlist", help="final Verilog netlist of the same database")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    leakage = collections.defaultdict(float)
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"idle_breakdown: unexpected columns in {args.instances}: {header}")
        for line in table:
            name, cell, internal, switching, leak, _ = line.rstrip("\n").split("\t")
            internal, switching, leak = float(internal), float(switching), float(leak)
            if cell.startswith("fakeram"):
                continue
            if cell.startswith("ICG"):
                group = "clock gates"
            elif name.startswith("clkbuf_sram"):
                group = "SRAM clock tree"
            elif name.startswith(("clkbuf", "clkload", "delaybuf")):
                if name not in cells:
                    raise SystemExit(f"idle_breakdown: {name} is not in {args.netlist}")
                below = gated(name, cells, drivers, "A")
                group = "clock buffers behind gates" if below else "clock buffers ahead of the gates"
            elif REGISTER.match(cell):
                if name not in cells:
                    raise SystemExit(f"idle_breakdown: {name} is not in {args.netlist}")
                kind = "gated" if gated(name, cells, drivers) else "free"
                group = f"{kind} registers, {unit_of(name)}"
            else:
                group = "logic"
            entry = groups[group]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leak
            leakage[cell.rsplit("_", 1)[-1]] += leak

    total = sum(sum(entry[1:]) for entry in groups.values())
    print(f"{'group':44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'share':>6s}")
    for group, (count, internal, switching, leak) in sorted(groups.items(), key=lambda item: -sum(item[1][1:])):
        power = internal + switching + leak
        print(f"{group:44s} {count:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leak * 1e3:8.3f} "
              f"{power * 1e3:9.3f} {100 * power / total:5.1f}%")
    print(f"{'cell power':44s} {'':7s} {'':9s} {'':9s} {'':8s} {total * 1e3:9.3f}")
    for threshold, leak in sorted(leakage.items()):
        print(f"leakage {threshold}: {leak * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
