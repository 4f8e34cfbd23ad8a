#!/usr/bin/env python3
"""Derives the seven-metal ASAP7 platform (M1 to M7) from the installed kit."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# V9 and Pad only ever join M9, and with M9 gone the LEF's layer order
# would make V9 a cut between M7 and Pad. They go with it.
REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")
REMOVED_WORD = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")

# Files the flow reads as text, held to the check below
TEXT_SUFFIXES = {".lef", ".tcl", ".mk", ".cfg", ".lyt", ".lyp", ".sdc"}


def strip_tech_lef(text):
    kept = []
    block = []
    name = None
    for line in text.splitlines(keepends=True):
        if name is None:
            start = re.match(r"\s*(LAYER|VIA|VIARULE)\s+(\S+)", line)
            if start and not line.rstrip().endswith(";"):
                name = start.group(2)
                block = [line]
            else:
                kept.append(line)
            continue
        block.append(line)
        if re.match(r"\s*END\s+" + re.escape(name) + r"\s*$", line):
            layers = {name}
            layers.update(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M))
            if not layers.intersection(REMOVED):
                kept.extend(block)
            name = None
    if name is not None:
        sys.exit(f"make_platform: tech LEF block {name} has no END")
    return "".join(kept)


def strip_lines(text, pattern):
    return "".join(line for line in text.splitlines(keepends=True)
                   if not re.search(pattern, line))


def strip_klayout_tech(text):
    def layer_map(match):
        entries = match.group(1).split(";")
        kept = [entry for entry in entries
                if not re.match(r"'(" + "|".join(REMOVED) + r")[ .]", entry)]
        return "layer_map(" + ";".join(kept) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", layer_map, text)
    text = strip_lines(text, r"<connection>.*" + REMOVED_WORD.pattern)
    text = strip_lines(text, r"<symbols>(" + "|".join(REMOVED) + r")=")
    return text


def strip_klayout_properties(text):
    def entry(match):
        label = re.search(r"<name>([^<]*)</name>", match.group(0))
        if label and REMOVED_WORD.search(label.group(1)):
            return ""
        return match.group(0)

    return re.sub(r" <properties>\n.*?</properties>\n", entry, text, flags=re.S)


def strip_rc_lists(text):
    # The LibreLane configuration lists RC as one "NAME values,\" a line
    kept = []
    for line in text.splitlines(keepends=True):
        if re.match(r"\s*(" + "|".join(REMOVED) + r")\s+\S+.*(,\\|\")\s*$", line):
            if line.rstrip().endswith('"') and kept[-1].rstrip().endswith(",\\"):
                kept[-1] = re.sub(r",\\\s*$", '"\n', kept[-1])
            continue
        kept.append(line)
    return "".join(kept)


EDITS = {
    Path("lef/asap7_tech_1x_201209.lef"): strip_tech_lef,
    Path("openRoad/make_tracks.tcl"):
        lambda text: strip_lines(text, r"^\s*make_tracks\s+(" + "|".join(REMOVED) + r")\s"),
    Path("setRC.tcl"):
        lambda text: strip_lines(text, r"set_layer_rc\s+-(layer|via)\s+(" + "|".join(REMOVED) + r")\s"),
    Path("KLayout/asap7.lyt"): strip_klayout_tech,
    Path("KLayout/asap7.lyp"): strip_klayout_properties,
    Path("openlane/config.tcl"): strip_rc_lists,
}

# The kit's DRC deck stays whole, so its rules for the upper layers
# simply find no shapes.
KEPT_WHOLE = {Path("drc/asap7.lydrc")}


def derive(kit, target):
    if target.exists():
        shutil.rmtree(target)
    for source in sorted(kit.rglob("*")):
        relative = source.relative_to(kit)
        destination = target / relative
        if source.is_dir():
            destination.mkdir(parents=True, exist_ok=True)
            continue
        destination.parent.mkdir(parents=True, exist_ok=True)
        if relative in EDITS:
            text = source.read_text()
            destination.write_text(EDITS[relative](text))
        else:
            os.symlink(source.resolve(), destination)


def leftovers(target):
    found = []
    for path in sorted(target.rglob("*")):
        relative = path.relative_to(target)
        if path.is_dir() or relative in KEPT_WHOLE or path.suffix not in TEXT_SUFFIXES:
            continue
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            code = line.split("#", 1)[0] if path.suffix in {".lef", ".tcl", ".mk", ".cfg"} else line
            if REMOVED_WORD.search(code):
                found.append(f"{relative}:{number}: {line.strip()}")
    return found


OPENROAD_CHECK = """
read_lef {tech}
foreach lef [glob {target}/lef/asap7sc7p5t_28_*_1x_220121a.lef {target}/lef/fakeram7_*.lef] {{
  read_lef $lef
}}
set tech [[ord::get_db] getTech]
set routing {{}}
foreach layer [$tech getLayers] {{
  if {{[$layer getType] eq "ROUTING"}} {{
    lappend routing [$layer getName]
  }}
}}
puts "routing layers: $routing"
if {{$routing ne {{M1 M2 M3 M4 M5 M6 M7}}}} {{
  puts "make_platform: unexpected routing layers"
  exit 1
}}
foreach name {{{removed}}} {{
  if {{[$tech findLayer $name] ne "NULL"}} {{
    puts "make_platform: layer $name is still in the technology"
    exit 1
  }}
}}
puts "vias: [llength [$tech getVias]], via rules: [llength [$tech getViaGenerateRules]]"
puts "PLATFORM OK"
"""

KLAYOUT_CHECK = """
import sys
import klayout.db as db
technology = db.Technology()
technology.load(sys.argv[1])
options = technology.load_layout_options
layer_map = options.lefdef_config.layer_map.to_string()
names = {line.split(":")[0].split(".")[0].strip() for line in layer_map.splitlines()}
print("KLayout layers:", " ".join(sorted(names)))
if names.intersection(sys.argv[2].split()):
    sys.exit("removed layers are still in the KLayout layer map")
"""


def check(target):
    bad = leftovers(target)
    if bad:
        print("\n".join(bad))
        sys.exit("make_platform: references to removed layers remain")

    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(OPENROAD_CHECK.format(
            tech=target / "lef/asap7_tech_1x_201209.lef",
            target=target,
            removed=" ".join(REMOVED)))
        script.flush()
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=300)
    print(result.stdout.strip())
    if result.returncode != 0 or "PLATFORM OK" not in result.stdout:
        print(result.stderr)
        sys.exit("make_platform: openroad did not accept the derived LEF")

    python = os.environ.get("PYTHON_EXE", sys.executable)
    result = subprocess.run([python, "-c", KLAYOUT_CHECK, str(target / "KLayout/asap7.lyt"),
                             " ".join(REMOVED)],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout.strip())
    if result.returncode != 0:
        print(result.stderr)
        sys.exit("make_platform: KLayout did not read the derived technology")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", type=Path, help="folder of the derived platform")
    parser.add_argument("--check-only", action="store_true",
                        help="check an existing derived platform without deriving it again")
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    arguments = parser.parse_args()

    if not (arguments.kit / "lef/asap7_tech_1x_201209.lef").is_file():
        sys.exit(f"make_platform: no ASAP7 platform at {arguments.kit}")
    if arguments.check_only:
        check(arguments.target)
    else:
        # Derived beside the old copy and swapped in once it passes, so that a
        # run still reading the old one is not cut off.
        staging = arguments.target.with_name(arguments.target.name + ".new")
        derive(arguments.kit, staging)
        check(staging)
        if arguments.target.exists():
            retired = arguments.target.with_name(arguments.target.name + ".old")
            if retired.exists():
                shutil.rmtree(retired)
            arguments.target.rename(retired)
            shutil.rmtree(retired)
        staging.rename(arguments.target)
    print(f"platform {arguments.target} holds M1 to M7 only")


if __name__ == "__main__":
    main()
