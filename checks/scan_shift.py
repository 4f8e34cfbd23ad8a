#!/usr/bin/env python3
"""Scan shift simulation of every chain of a gully_sched netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/gully_sched/base"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)

TESTBENCH = r"""#include <cstdio>
#include <vector>
#include "Vgully_sched.h"
#include "verilated.h"

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vgully_sched top(&context);

  std::vector<unsigned> pattern;
  FILE* in = std::fopen(argv[1], "r");
  if (!in) return 2;
  unsigned value;
  while (std::fscanf(in, "%x", &value) == 1) pattern.push_back(value);
  std::fclose(in);

  // Shift mode with both resets held released
  top.test_mode = 1;
  top.scan_en = 1;
  top.core_rst_n = 1;
  top.ring_rst_n = 1;
  top.core_clk = 0;
  top.ring_clk = 0;
  top.scan_in = 0;
  top.eval();

  FILE* out = std::fopen(argv[2], "w");
  if (!out) return 2;
  for (unsigned bits : pattern) {
    top.scan_in = bits;
    top.eval();
    std::fprintf(out, "%02x\n", top.scan_out);
    top.core_clk = 1;
    top.eval();
    top.ring_clk = 1;
    top.eval();
    top.core_clk = 0;
    top.ring_clk = 0;
    top.eval();
  }
  std::fclose(out);
  top.final();
  return 0;
}
"""


class ScanError(Exception):
    pass


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path):
    text = path.read_text()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[plain(name)] = (master, pins)
    aliases = [(plain(left), plain(right)) for left, right in ASSIGN.findall(text)]
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width:
        raise ScanError(f"no scan_in bus in {path}")
    return instances, aliases, int(width.group(1)) + 1


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ScanError(f"{path}:{number}: cannot parse '{line}'")
        chain, order = int(fields[0]), int(fields[1])
        flops = chains.setdefault(chain, [])
        if order != len(flops):
            raise ScanError(f"{path}:{number}: chain {chain} order {order} out of sequence")
        flops.append(fields[2])
    return chains


# Static trace
# Each net is followed through buffers, inverters and assigns to the SI
# pins and ports it reaches.
def build_loads(instances, aliases):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    for left, right in aliases:
        loads.setdefault(right, []).append((None, left))
    return loads


def reach(net, instances, loads):
    scan_inputs = {}
    reached = {net: 0}
    pending = [net]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            if name is None:
                if pin not in reached:
                    reached[pin] = reached[net]
                    pending.append(pin)
                continue
            master, pins = instances[name]
            if master.startswith("SDFH") and pin == "SI":
                scan_inputs[name] = reached[net]
            elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and "Y" in pins and pins["Y"] not in reached:
                reached[pins["Y"]] = reached[net] + master.startswith("INV")
                pending.append(pins["Y"])
    return scan_inputs, reached


def trace_chain(chain, instances, loads):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        scan_inputs, reached = reach(net, instances, loads)
        if len(scan_inputs) > 1:
            raise ScanError(f"chain {chain}: net {net} drives SI of {len(scan_inputs)} flops "
                            f"({', '.join(sorted(scan_inputs)[:3])})")
        if not scan_inputs:
            port = f"scan_out[{chain}]"
            if port not in reached:
                last = flops[-1] if flops else f"scan_in[{chain}]"
                raise ScanError(f"chain {chain}: {last} reaches neither a scan flop nor {port}")
            return flops, inversions + reached[port]
        flop, buffered = next(iter(scan_inputs.items()))
        if flop in flops:
            raise ScanError(f"chain {chain}: loop back to {flop} after {len(flops)} flops")
        flops.append(flop)
        inversions += buffered + 1
        net = instances[flop][1].get("QN")
        if net is None:
            raise ScanError(f"chain {chain}: {flop} has no QN net")


def compare_order(chain, traced, listed):
    if traced == listed:
        return None
    for index, (found, expected) in enumerate(zip(traced, listed)):
        if found != expected:
            return f"chain {chain}: stage {index} is {found} in the netlist, {expected} in the chain list"
    return f"chain {chain}: {len(traced)} flops in the netlist, {len(listed)} in the chain list"


# Cell models
def collect_models(sources):
    models = {}
    for source in sources:
        for match in MODULE.finditer(source.read_text(errors="replace")):
            models.setdefault(match.group(1), match.group(0))
    return models


def write_library(masters, path):
    if not KIT_MODELS.is_dir():
        raise ScanError(f"no kit Verilog models under {KIT_MODELS}")
    models = collect_models([ROOT / "checks/seq_models.v"] + sorted(KIT_MODELS.glob("*.v")))
    for macro in ROOT.glob("sim/fakeram7_*.sv"):
        models.setdefault(macro.stem, macro.read_text())
    texts = []
    for master in sorted(masters):
        rvt = THRESHOLD.sub("_ASAP7_75t_R", master)
        text = models.get(master) or models.get(rvt)
        if text is None:
            raise ScanError(f"no simulation model for {master}")
        # The kit's sequential models use UDP tables, which Verilator cannot read.
        if "altos_" in text:
            raise ScanError(f"the only model of {master} uses UDP tables")
        if master not in models:
            text = re.sub(rf"\b{rvt}\b", master, text, count=1)
        texts.append(text)
    path.write_text("\n\n".join(texts) + "\n")


# Pattern and response
def prbs(seed, length):
    state = seed
    bits = []
    for _ in range(length):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


def matches(sent, received, delay, inversion):
    return all(received[cycle] == sent[cycle - delay] ^ inversion for cycle in range(delay, len(sent)))


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    if result.returncode != 0:
        tail = "".join(Path(log).read_text(errors="replace").splitlines(True)[-20:])
        raise ScanError(f"{command[0]} failed with {result.returncode}, see {log}\n{tail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=RESULTS / "6_final.v")
    parser.add_argument("--odb", type=Path, help="database to write the netlist from instead")
    parser.add_argument("--chains", type=Path, default=RESULTS / "scan_chains.txt")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan/run")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    # The flow can replace its results while we run, so the inputs are copied first.
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    source = args.odb or args.netlist
    if not source.is_file():
        raise ScanError(f"missing {source}")
    if not args.chains.is_file():
        raise ScanError(f"missing {args.chains}")
    chain_file = work / "scan_chains.txt"
    shutil.copy(args.chains, chain_file)
    netlist = work / "netlist.v"
    if args.odb:
        shutil.copy(args.odb, work / "input.odb")
        (work / "write_netlist.tcl").write_text("read_db input.odb\nwrite_verilog netlist.v\n")
        run(["openroad", "-no_init", "-no_splash", "-threads", str(args.jobs), "-exit", "write_netlist.tcl"],
            work / "openroad.log", cwd=work)
    else:
        shutil.copy(args.netlist, netlist)
    print(f"scan_shift: netlist {source}, chain list {args.chains}")

    # Structure
    instances, aliases, chain_count = read_netlist(netlist)
    listed = read_chain_file(chain_file)
    if sorted(listed) != list(range(chain_count)):
        raise ScanError(f"chain list holds chains {sorted(listed)}, the netlist has {chain_count} scan inputs")
    loads = build_loads(instances, aliases)
    failures = {}
    inversions = {}
    for chain in range(chain_count):
        try:
            traced, inversions[chain] = trace_chain(chain, instances, loads)
        except ScanError as error:
            failures.setdefault(chain, []).append(str(error))
            continue
        mismatch = compare_order(chain, traced, listed[chain])
        if mismatch:
            failures.setdefault(chain, []).append(mismatch)
        print(f"scan_shift: chain {chain}, {len(traced)} flops traced, {len(listed[chain])} listed")
    scan_flops = sum(1 for master, _ in instances.values() if master.startswith("SDFH"))
    if scan_flops != sum(len(flops) for flops in listed.values()):
        failures.setdefault(-1, []).append(f"{scan_flops} scan flops in the netlist, "
                                           f"{sum(len(flops) for flops in listed.values())} in the chain list")

    # Build
    write_library({master for master, _ in instances.values()}, work / "cells.v")
    (work / "testbench.cpp").write_text(TESTBENCH)
    # The shift itself takes about a second, so the C++ is compiled without
    # optimization, which saves over a minute of build time.
    build_start = time.time()
    run(["verilator", "--cc", "--exe", "--build", "-j", str(args.jobs), "--top-module", "gully_sched",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN",
         "--x-assign", "fast", "--x-initial", "fast", "--output-split", "20000",
         "-CFLAGS", "-O0", "-Mdir", str(work / "obj"),
         str(work / "cells.v"), str(netlist), str(work / "testbench.cpp")],
        work / "verilator.log", timeout=600)
    print(f"scan_shift: model built in {time.time() - build_start:.0f} s")

    # Shift
    # Each chain gets its own PRBS31 stream, twice as long as the longest chain.
    longest = max(len(flops) for flops in listed.values())
    cycles = 2 * longest + 64
    streams = [prbs(0x1234567 + 7919 * chain, cycles) for chain in range(chain_count)]
    with open(work / "pattern.txt", "w") as pattern:
        for cycle in range(cycles):
            pattern.write(f"{sum(streams[chain][cycle] << chain for chain in range(chain_count)):02x}\n")
    shift_start = time.time()
    run([str(work / "obj/Vgully_sched"), str(work / "pattern.txt"), str(work / "response.txt")],
        work / "simulation.log", timeout=600)
    lines = (work / "response.txt").read_text().split()
    if len(lines) != cycles:
        raise ScanError(f"response holds {len(lines)} cycles, {cycles} were shifted")
    response = [int(line, 16) for line in lines]
    print(f"scan_shift: {cycles} shift cycles in {time.time() - shift_start:.0f} s")

    # Latency and polarity
    for chain in range(chain_count):
        length = len(listed[chain])
        inverting = inversions.get(chain, length) % 2
        polarity = "inverting" if inverting else "true"
        received = [(bits >> chain) & 1 for bits in response]
        if matches(streams[chain], received, length, inverting):
            print(f"scan_shift: chain {chain} shifts in {length} cycles, {polarity}")
            continue
        found = [f"{delay} {'inverting' if flip else 'true'}"
                 for delay in range(cycles - 64) for flip in (0, 1)
                 if matches(streams[chain], received, delay, flip)]
        failures.setdefault(chain, []).append(f"chain {chain}: expected latency {length} {polarity}, "
                                              f"observed {', '.join(found) or 'none'}")

    passed = sum(1 for chain in range(chain_count) if chain not in failures)
    print(f"FIGURE scan_chains_ok {passed}")
    print(f"scan_shift: {time.time() - started:.0f} s in all")
    if failures:
        for chain in sorted(failures):
            for message in failures[chain]:
                print(f"FAIL scan_shift: {message}")
        return 1
    print("PASS scan_shift")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ScanError, OSError, subprocess.TimeoutExpired) as error:
        print("FIGURE scan_chains_ok 0")
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)
