#!/usr/bin/env python3
"""Four-state reset simulation of gully_sched under Icarus."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"RESET-X FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--rtl-override", action="append", default=[], metavar="FILE",
                    help="use FILE in place of the RTL file of the same name (repeatable)")
parser.add_argument("--out", default="build/reset_x", help="build folder")
parser.add_argument("--timeout", type=int, default=600, help="simulation time-out in seconds")
args = parser.parse_args()

os.chdir(ROOT)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Sources
design = json.loads(Path("design.json").read_text())
rtl = list(design["files"])
for override in args.rtl_override:
    matches = [k for k, name in enumerate(rtl) if Path(name).name == Path(override).name]
    if len(matches) != 1:
        fail(f"{override} replaces no file of design.json")
    if not Path(override).is_file():
        fail(f"{override} does not exist")
    rtl[matches[0]] = str(Path(override).resolve())
    print(f"RTL override: {rtl[matches[0]]}")

models = sorted(glob.glob("sim/fakeram7_*.sv"))
if not models:
    fail("no macro models under sim/")

# The kit's sequential cell models hold the clock gate cell.
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set, so the kit's clock gate model cannot be found")
cells = glob.glob(f"{flow_home}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v")
if len(cells) != 1:
    fail(f"expected one ASAP7 sequential cell model under {flow_home}, found {len(cells)}")

sources = ["tb/reset_x_tb.sv"] + rtl + models + cells
for source in sources:
    if not Path(source).is_file():
        fail(f"{source} does not exist")

# Compile
vvp_file = out / "reset_x.vvp"
compile_log = out / "compile.log"
command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(vvp_file)]
command += [f"-I{path}" for path in design.get("inc") or []]
command += [f"-D{name}" for name in design.get("defines") or []]
command += sources
if vvp_file.exists():
    vvp_file.unlink()
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
except FileNotFoundError:
    fail("iverilog is not installed")
except subprocess.TimeoutExpired:
    fail("iverilog timed out")
compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
if result.returncode != 0 or not vvp_file.exists():
    refused = [line for line in (result.stdout + result.stderr).splitlines()
               if re.search(r"error|assert|Aborted|Unknown module", line, re.IGNORECASE)]
    for line in refused[:30]:
        print(line)
    fail(f"Icarus did not compile the design (exit {result.returncode}, {len(refused)} error lines, see {compile_log})")

# Simulate
sim_log = out / "sim.log"
try:
    result = subprocess.run(["vvp", "-n", str(vvp_file)], capture_output=True, text=True,
                            timeout=args.timeout)
except FileNotFoundError:
    fail("vvp is not installed")
except subprocess.TimeoutExpired:
    fail(f"simulation did not end within {args.timeout} s")
text = result.stdout + result.stderr
sim_log.write_text(text)

for line in text.splitlines():
    if line.startswith("unknown "):
        print(line)

# Verdict
starts = [int(value) for value in re.findall(r"outputs judged from (\d+) ps", text)]
verdicts = re.findall(r"^RESET-X (PASS|FAIL)", text, re.MULTILINE)
if result.returncode != 0:
    fail(f"vvp exited with {result.returncode}, see {sim_log}")
if len(starts) != 2 or len(verdicts) != 1:
    fail(f"simulation did not reach its end, see {sim_log}")

# Icarus prints a failed immediate assertion with its time in ps. Before the
# reset synchronizers have asserted the internal resets the flops are still
# unknown, so only assertions from the first judged cycle on count.
assertions = [(path, int(line), int(time)) for path, line, time in
              re.findall(r"ERROR: (\S+?):(\d+):.*\n\s+Time: (\d+)", text)]
late = [a for a in assertions if a[2] >= min(starts)]
if len(assertions) > len(late):
    print(f"{len(assertions) - len(late)} assertion messages before the internal resets took hold, not judged")
for path, line, time in late[:10]:
    print(f"assertion {path}:{line} failed at {time} ps")
if late:
    fail(f"{len(late)} assertions failed after reset, see {sim_log}")
print(re.search(r"^RESET-X .*$", text, re.MULTILINE).group(0))
if verdicts[0] != "PASS":
    sys.exit(1)
