#!/usr/bin/env python3
"""Checks the hand-off views against the interface, the feed points and flat timing."""

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

EDGE_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
METALS = {f"M{level}" for level in range(1, 8)}
CUTS = {f"V{level}" for level in range(0, 7)}
GDS_ABOVE_M7 = {75, 80, 85, 90, 95}

# write_timing_model prints five decimals of a ps, and its setup and hold
# come from the same search as flat timing on the same database and
# parasitics, so anything above rounding is an error.
CHECK_TOLERANCE_PS = 1.0

# Its clock-to-output tables add a top's load at the output buffer as a
# lumped capacitance, where flat timing puts it at the far end of the routed
# wire, so those agree only to about the wire's resistance times that load.
OUTPUT_TOLERANCE_PS = 15.0

failures = []


def figure(name, value):
    print(f"FIGURE {name} {value}")


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def run_tool(command, script, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    script_path = log.with_suffix(".tcl")
    script_path.write_text(script)
    with open(log, "w") as handle:
        result = subprocess.run(command + [str(script_path)], stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "SCRIPT DONE" not in text:
        fail(f"{command[0]} stopped on {script_path.name} (exit {result.returncode}), see {log}")
        return None
    return text


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


# Interface
def interface_ports(path):
    ports = {}
    rows = []
    in_ports = False
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines):
        if line.strip() == "Ports" and number + 1 < len(lines) and lines[number + 1].startswith("==="):
            in_ports = True
            continue
        if in_ports and line.startswith("===") and rows and number > 0 and lines[number - 1].strip():
            break
        if not in_ports:
            continue
        row = re.match(r"^   \* - (.*)$", line)
        cell = re.match(r"^     - ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
    for row in rows[1:]:
        if len(row) != 7:
            fail(f"interface port row {row[0]} has {len(row)} cells, not 7")
            continue
        name = row[0].strip("`")
        width = int(row[2])
        direction = {"in": "INPUT", "out": "OUTPUT"}[row[1]]
        edge = row[4]
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            ports[bit] = (direction, edge)
    return ports


# SDC port budgets
def budget_clocks(path):
    clocks = {}
    hold_free = set()
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    for line in text.splitlines():
        command = re.match(r"^set_(input|output)_delay\b", line)
        if command:
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", line)
            ports = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
            if clock and ports:
                for port in ports[-1].split():
                    clocks[port] = (command.group(1), clock.group(1))
        if line.startswith("set_false_path") and "-hold" in line and "-to" not in line:
            for source in re.findall(r"\[get_ports \{([^}]*)\}\]", line):
                hold_free.update(source.split())
    return clocks, hold_free


# LEF abstract
LEF_DUMP = """
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster gully_sched]
if {{$master eq "NULL"}} {{ puts "NO_MACRO"; puts "SCRIPT DONE"; exit }}
puts "MACRO [$master getType] [$master getWidth] [$master getHeight] [[ord::get_db_tech] getDbUnitsPerMicron]"
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      set layer [$box getTechLayer]
      set layer_name [expr {{$layer eq "NULL" ? "NONE" : [$layer getName]}}]
      puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
foreach box [$master getObstructions] {{
  set layer [$box getTechLayer]
  set layer_name [expr {{$layer eq "NULL" ? "NONE" : [$layer getName]}}]
  puts "OBS $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
puts "SCRIPT DONE"
"""

DIE_DUMP = """
read_db {odb}
set die [[ord::get_db_block] getDieArea]
puts "DIE [$die xMax] [$die yMax] [[ord::get_db_block] getDbUnitsPerMicron]"
puts "SCRIPT DONE"
"""


def check_lef(args, ports, out):
    lef_text = Path(args.lef).read_text()
    first = lef_text.splitlines()[0] if lef_text else ""
    if "flow/views/abstract.tcl" not in first:
        fail("the abstract's first line does not name its generator")

    # Any layer the LEF names, whether OpenROAD keeps the shape or not
    named = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", lef_text, re.M))
    above = sorted(named - METALS - CUTS)
    figure("views_lef_layers_above_m7", len(above))
    if above:
        fail(f"the abstract names layers outside M1 to M7: {', '.join(above)}")

    die_text = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"],
                        DIE_DUMP.format(odb=args.odb), out / "die.log")
    dump = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"],
                    LEF_DUMP.format(tech=args.tech_lef, lef=args.lef), out / "lef.log")
    if dump is None or die_text is None:
        return
    if "NO_MACRO" in dump:
        fail("OpenROAD finds no macro gully_sched in the abstract")
        return

    die = re.search(r"^DIE (\d+) (\d+) (\d+)", die_text, re.M)
    macro = re.search(r"^MACRO (\S+) (\d+) (\d+) (\d+)", dump, re.M)
    if not die or not macro:
        fail("no size read from the abstract or the database")
        return
    dbu = int(macro.group(4))
    width, height = int(macro.group(2)), int(macro.group(3))
    figure("views_lef_size_um", f"{width / dbu:.3f}x{height / dbu:.3f}")
    if macro.group(1) != "BLOCK":
        fail(f"the abstract's class is {macro.group(1)}, not BLOCK")
    if (width, height) != (int(die.group(1)), int(die.group(2))):
        fail(f"abstract size {width}x{height} differs from the die {die.group(1)}x{die.group(2)} (dbu)")

    pins = {}
    for line in dump.splitlines():
        if line.startswith("PIN "):
            _, name, io_type, sig_type, layer, *box = line.split()
            pins.setdefault(name, {"io": io_type, "sig": sig_type, "boxes": []})
            pins[name]["boxes"].append((layer, *map(int, box)))
    obstructions = [line.split()[1:] for line in dump.splitlines() if line.startswith("OBS ")]

    # Signal pins: every port, on its edge and layer
    signal_pins = {name: pin for name, pin in pins.items() if pin["sig"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    figure("views_lef_signal_pins", len(signal_pins))
    if missing:
        fail(f"{len(missing)} ports have no pin in the abstract: {' '.join(missing[:8])}")
    if extra:
        fail(f"{len(extra)} pins of the abstract are no port: {' '.join(extra[:8])}")

    def edge_of(box):
        layer, x0, y0, x1, y1 = box
        edges = []
        if x0 == 0:
            edges.append("west")
        if x1 == width:
            edges.append("east")
        if y0 == 0:
            edges.append("south")
        if y1 == height:
            edges.append("north")
        return edges

    wrong_edge = []
    wrong_layer = []
    centres = {edge: [] for edge in EDGE_LAYER}
    for name in sorted(set(ports) & set(signal_pins)):
        direction, edge = ports[name]
        pin = signal_pins[name]
        if pin["io"] != direction:
            fail(f"pin {name} is {pin['io']} in the abstract, {direction} in the interface")
        for box in pin["boxes"]:
            if edge_of(box) != [edge]:
                wrong_edge.append(f"{name} ({'/'.join(edge_of(box)) or 'inside'}, not {edge})")
            if box[0] != EDGE_LAYER[edge]:
                wrong_layer.append(f"{name} ({box[0]}, not {EDGE_LAYER[edge]})")
            along = (box[2] + box[4]) / 2 if edge in ("west", "east") else (box[1] + box[3]) / 2
            centres[edge].append(along / dbu)
    figure("views_lef_pins_off_edge", len(wrong_edge))
    figure("views_lef_pins_off_layer", len(wrong_layer))
    for edge, values in centres.items():
        values.sort()
        gaps = [b - a for a, b in zip(values, values[1:])]
        figure(f"views_lef_pins_{edge}", len(values))
        if gaps:
            figure(f"views_lef_pitch_min_{edge}_um", f"{min(gaps):.3f}")
    if wrong_edge:
        fail(f"{len(wrong_edge)} pins off their specified edge: {', '.join(wrong_edge[:8])}")
    if wrong_layer:
        fail(f"{len(wrong_layer)} pins off their edge's layer: {', '.join(wrong_layer[:8])}")

    # Shapes above M7 and obstruction layers
    shape_layers = {box[0] for pin in pins.values() for box in pin["boxes"]}
    obstruction_layers = {entry[0] for entry in obstructions}
    if shape_layers - METALS - CUTS:
        fail(f"pin shapes outside M1 to M7: {sorted(shape_layers - METALS - CUTS)}")
    if obstruction_layers != METALS:
        fail(f"obstructions on {sorted(obstruction_layers)}, not exactly M1 to M7")
    figure("views_lef_obstruction_layers", ",".join(sorted(obstruction_layers)))

    # Supply pins on M7 over every feed point of their rail
    sources = tomllib.loads(Path(args.sources).read_text())["power"]["sources"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None:
            fail(f"the abstract has no {net} pin")
            continue
        if pin["sig"] != use:
            fail(f"{net} is {pin['sig']}, not {use}")
        layers = {box[0] for box in pin["boxes"]}
        if layers != {"M7"}:
            fail(f"{net} pin shapes on {sorted(layers)}, not M7 only")
        uncovered = []
        for layer, x, y in sources.get(net, []):
            px, py = round(x * dbu), round(y * dbu)
            if not any(box[0] == layer and box[1] <= px <= box[3] and box[2] <= py <= box[4] for box in pin["boxes"]):
                uncovered.append(f"({x}, {y})")
        figure(f"views_lef_{net.lower()}_straps", len(pin["boxes"]))
        figure(f"views_lef_{net.lower()}_feed_points", len(sources.get(net, [])))
        figure(f"views_lef_{net.lower()}_feed_points_off_pin", len(uncovered))
        if not sources.get(net):
            fail(f"no feed points for {net} in {args.sources}")
        if uncovered:
            fail(f"{len(uncovered)} {net} feed points lie on no {net} pin shape: {' '.join(uncovered[:6])}")


# GDS
def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layers = sorted({layout.get_info(index).layer for index in layout.layer_indexes()
                     if not top.bbox_per_layer(index).empty()})
    above = [layer for layer in layers if layer in GDS_ABOVE_M7]
    figure("views_gds_layers_above_m7", len(above))
    if top.name != "gully_sched":
        fail(f"the GDS top cell is {top.name}")
    if above:
        fail(f"the GDS holds layers above M7: {above}")


# Liberty
LIB_DUMP = """
read_liberty {lib}
set cell [lindex [get_lib_cells */gully_sched] 0]
if {{$cell eq ""}} {{ puts "NO_CELL"; puts "SCRIPT DONE"; exit }}
foreach pin [get_lib_pins -of_objects $cell] {{
  puts "PORT [get_full_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
}}
foreach arc_set [$cell timing_arc_sets] {{
  set from [$arc_set from]
  set from_name [expr {{$from eq "NULL" ? "-" : [$from name]}}]
  puts "ARC $from_name [[$arc_set to] name] [string map {{{{ }} _}} [$arc_set role]]"
}}
puts "SCRIPT DONE"
"""


def lib_constraints(path):
    """{(port, timing_type, clock): {table: (axis, values)}} and {output: capacitance} from the model's pin groups."""
    found = {}
    capacitances = {}
    stack = []
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if text.startswith("/*"):
            continue
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if group:
            stack.append((group.group(1), group.group(2), {}))
            continue
        if text.startswith("}"):
            name, group_name, attributes = stack.pop()
            if name == "pin" and attributes.get("direction") == "output" and "capacitance" in attributes:
                capacitances[group_name] = float(attributes["capacitance"])
            if name == "timing":
                pin = next((entry for entry in reversed(stack) if entry[0] == "pin"), None)
                if pin and "related_pin" in attributes and "timing_type" in attributes:
                    tables = {key: value for key, value in attributes.items() if isinstance(value, tuple)}
                    found[(pin[1], attributes["timing_type"], attributes["related_pin"])] = tables
            elif stack and stack[-1][0] == "timing" and "values" in attributes:
                stack[-1][2][name] = (attributes.get("index_1"), attributes["values"])
            continue
        if not stack:
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
        table = re.match(r'(index_1|values)\s*\(\s*"([^"]*)"\s*\)', text)
        if table:
            stack[-1][2][table.group(1)] = [float(value) for value in table.group(2).split(",")]
    return found, capacitances


def at_load(table, load):
    axis, values = table
    if axis is None:
        return values[0]
    for index in range(len(axis) - 1):
        if load <= axis[index + 1] or index == len(axis) - 2:
            step = (load - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + step * (values[index + 1] - values[index])
    return values[0]


def check_lib(args, corner, lib_path, ports, budgets, hold_free, out):
    text = Path(lib_path).read_text()
    if "flow/views/timing_model.tcl" not in text.splitlines()[0]:
        fail(f"{corner}: the model's first line does not name its generator")
    dump = run_tool(["sta", "-no_init", "-no_splash", "-exit"], LIB_DUMP.format(lib=lib_path), out / f"lib_{corner}.log")
    if dump is None:
        return None
    if "NO_CELL" in dump:
        fail(f"{corner}: OpenSTA finds no cell gully_sched")
        return None

    lib_ports = {}
    for line in dump.splitlines():
        if line.startswith("PORT "):
            _, name, direction, is_clock = line.split()
            lib_ports[name] = (direction, is_clock == "1")
    arcs = {tuple(line.split()[1:4]) for line in dump.splitlines() if line.startswith("ARC ")}

    # Ports and clocks
    missing = sorted(set(ports) - set(lib_ports))
    figure(f"views_lib_{corner}_ports", len([name for name in lib_ports if name in ports]))
    if missing:
        fail(f"{corner}: {len(missing)} ports missing from the model: {' '.join(missing[:8])}")
    clocks = sorted(name for name, (_, is_clock) in lib_ports.items() if is_clock)
    figure(f"views_lib_{corner}_clocks", ",".join(clocks))
    for clock in ("core_clk", "ring_clk"):
        if clock not in clocks:
            fail(f"{corner}: {clock} is no clock pin of the model")

    # Each budgeted port has its arcs to or from its clock
    missing_arcs = []
    for port, (kind, clock) in sorted(budgets.items()):
        if kind == "input":
            needed = ["setup"] + ([] if port in hold_free else ["hold"])
            for role in needed:
                if (clock, port, role) not in arcs:
                    missing_arcs.append(f"{port} {role}")
        elif (clock, port, "Reg_Clk_to_Q") not in arcs:
            missing_arcs.append(f"{port} clock-to-output")
    figure(f"views_lib_{corner}_budgeted_ports", len(budgets))
    figure(f"views_lib_{corner}_missing_arcs", len(missing_arcs))
    if not budgets:
        fail("no port budgets read from the func SDC")
    if missing_arcs:
        fail(f"{corner}: {len(missing_arcs)} budget arcs missing: {', '.join(missing_arcs[:8])}")
    return lib_constraints(lib_path)


# Flat timing
FLAT_TIMING = """
sta::suppress_msg 1212
foreach lib {libs} {{ read_liberty $lib }}
read_verilog {netlist}
link_design gully_sched
read_spef {spef}

# Port budgets against the clocks' edges at the ports, which is how the
# model counts them, so the tree is not marked built here.
set ::SIGNOFF_MODE func
read_sdc {sdc}
set_propagated_clock [all_clocks]

# Top's load on the outputs
set_load {load} [all_outputs]

proc report_ports {{tag}} {{
  foreach {{port clock kind}} {{{ports}}} {{
    set pin [get_ports $port]
    if {{$kind eq "input"}} {{
      set_input_delay 0 -clock $clock $pin
    }} else {{
      set_output_delay 0 -clock $clock $pin
    }}
  }}
  foreach {{port clock kind}} {{{ports}}} {{
    set pin [get_ports $port]
    set values {{}}
    foreach property {{slack_max_rise slack_max_fall slack_min_rise slack_min_fall}} {{
      lappend values [get_property $pin $property]
    }}
    puts "SLACK $tag $port $clock [get_property [get_clocks $clock] period] [join $values]"
  }}
}}

# The model leaves out derates and uncertainty, and those are reported once
# as they are and once without.
report_ports signoff
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells {{*/fakeram7_*}}]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells {{*/fakeram7_*}}]
set_clock_uncertainty 0 [all_clocks]
report_ports model
puts "SCRIPT DONE"
"""


def check_flat(args, corner, libs, spef, constraints, budgets, hold_free, out):
    ports = []
    for port, (kind, clock) in sorted(budgets.items()):
        ports += [port, clock, kind]
    script = FLAT_TIMING.format(libs=tcl_list(libs.split()), netlist=args.netlist, spef=spef,
                                sdc=args.model_sdc, load=args.load, ports=" ".join(ports))
    text = run_tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"], script, out / f"flat_{corner}.log")
    if text is None or constraints is None:
        return
    constraints, capacitances = constraints

    flat = {}
    for line in text.splitlines():
        if line.startswith("SLACK "):
            _, tag, port, clock, period, *values = line.split()
            flat[(tag, port)] = (float(period), [None if v == "INF" else float(v) for v in values])

    worst_check = 0.0
    worst_output = 0.0
    worst_check_port = worst_output_port = "-"
    signoff_gap = {"setup": 0.0, "hold": 0.0}
    compared = 0
    output_range = [None, None]
    for port, (kind, clock) in sorted(budgets.items()):
        # The resets are bounded by set_max_delay rather than by their
        # clock's period, so their recovery arcs have no flat counterpart.
        if port in hold_free:
            continue
        if ("model", port) not in flat:
            fail(f"{corner}: flat timing printed nothing for {port}")
            continue
        period, (max_rise, max_fall, min_rise, min_fall) = flat[("model", port)]
        _, signoff = flat[("signoff", port)]
        if kind == "input":
            for role, kind_name, rise, fall, signoff_rise, signoff_fall in (
                    ("setup", "setup_rising", max_rise, max_fall, signoff[0], signoff[1]),
                    ("hold", "hold_rising", min_rise, min_fall, signoff[2], signoff[3])):
                if role == "hold" and port in hold_free:
                    continue
                lib = constraints.get((port, kind_name, clock))
                if not lib:
                    fail(f"{corner}: no {role} constraint for {port} in the model")
                    continue
                for edge, slack, signoff_slack in (("rise_constraint", rise, signoff_rise),
                                                   ("fall_constraint", fall, signoff_fall)):
                    if edge not in lib or slack is None:
                        continue
                    flat_value = period - slack if role == "setup" else -slack
                    difference = abs(lib[edge][1][0] - flat_value)
                    compared += 1
                    if difference > worst_check:
                        worst_check, worst_check_port = difference, f"{port}/{role}/{edge.split('_')[0]}"
                    if signoff_slack is not None:
                        signoff_gap[role] = max(signoff_gap[role], slack - signoff_slack)
        else:
            lib = constraints.get((port, "rising_edge", clock))
            if not lib:
                fail(f"{corner}: no clock-to-output arc for {port} in the model")
                continue
            if port not in capacitances:
                fail(f"{corner}: no capacitance on output {port} in the model")
                continue
            # The tables run over the whole net's capacitance. The pin's own
            # capacitance is the block's wire to the port, and a top adds
            # its load to it, so the model is read at the sum.
            total_load = capacitances[port] + args.load
            for edge, slack in (("cell_rise", max_rise), ("cell_fall", max_fall)):
                if edge not in lib or slack is None:
                    continue
                signed = at_load(lib[edge], total_load) - (period - slack)
                difference = abs(signed)
                output_range = [signed if output_range[0] is None else min(output_range[0], signed),
                                signed if output_range[1] is None else max(output_range[1], signed)]
                compared += 1
                if difference > worst_output:
                    worst_output, worst_output_port = difference, f"{port}/{edge.split('_')[1]}"

    figure(f"views_flat_{corner}_compared", compared)
    figure(f"views_flat_{corner}_check_diff_ps", f"{worst_check:.3f} {worst_check_port}")
    figure(f"views_flat_{corner}_output_diff_ps", f"{worst_output:.3f} {worst_output_port}")
    if output_range[0] is not None:
        figure(f"views_flat_{corner}_output_model_minus_flat_ps", f"{output_range[0]:.1f}..{output_range[1]:.1f}")
    figure(f"views_flat_{corner}_derate_uncertainty_setup_ps", f"{signoff_gap['setup']:.1f}")
    figure(f"views_flat_{corner}_derate_uncertainty_hold_ps", f"{signoff_gap['hold']:.1f}")
    if compared == 0:
        fail(f"{corner}: nothing compared with flat timing")
    if worst_check > CHECK_TOLERANCE_PS:
        fail(f"{corner}: setup or hold differs from flat timing by {worst_check:.3f} ps at {worst_check_port}")
    if worst_output > OUTPUT_TOLERANCE_PS:
        fail(f"{corner}: clock-to-output differs from flat timing by {worst_output:.3f} ps at {worst_output_port}")


# A bad abstract for the demonstration
def move_pin(name, edge, source, target):
    text = Path(source).read_text()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    block = re.search(r"(  PIN " + re.escape(name) + r"\n.*?)(  END " + re.escape(name) + r"\n)", text, re.S)
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(1))
    x0, y0, x1, y1 = map(float, rect.groups())
    depth, across = x1 - x0, y1 - y0
    moved = {"east": (width - depth, y0, width, y1), "west": (0, y0, depth, y1)}[edge]
    new_rect = "RECT  " + " ".join(f"{value:g}" for value in moved) + " ;"
    new_block = block.group(1).replace(rect.group(0), new_rect)
    Path(target).write_text(text.replace(block.group(1), new_block))
    print(f"moved {name} to the {edge} edge ({new_rect}), width {across:g}")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "--move-pin":
        move_pin(*sys.argv[2:])
        return 0

    parser = argparse.ArgumentParser()
    for option in ("lef", "tech-lef", "slow-lib", "fast-lib", "slow-libs", "fast-libs", "interface", "sources",
                   "model-sdc", "func-sdc", "netlist", "spef-slow", "spef-fast", "gds", "odb", "out"):
        parser.add_argument("--" + option)
    parser.add_argument("--only", choices=["lef", "lib"])
    parser.add_argument("--load", type=float, default=5.0)
    args = parser.parse_args()

    needed = ["lef", "tech_lef", "interface", "sources", "odb"]
    if args.only != "lef":
        needed += ["slow_lib", "fast_lib", "slow_libs", "fast_libs", "model_sdc", "func_sdc", "netlist",
                   "spef_slow", "spef_fast", "gds"]
    missing = [name for name in needed if not getattr(args, name)]
    files = [getattr(args, name) for name in needed if getattr(args, name) and name not in ("slow_libs", "fast_libs")]
    for group in ("slow_libs", "fast_libs"):
        if group in needed and getattr(args, group):
            files += getattr(args, group).split()
    missing += [path for path in files if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        for name in missing:
            print(f"FAIL missing input {name}")
        print("FAIL views_check")
        return 1
    out = Path(args.out or "build/views/check")

    ports = interface_ports(args.interface)
    figure("views_interface_ports", len(ports))
    if not ports:
        fail("no ports read from the interface document")
    check_lef(args, ports, out)

    if args.only != "lef":
        check_gds(args)
        budgets, hold_free = budget_clocks(args.func_sdc)
        budgets = {port: value for port, value in budgets.items() if port in ports}

        # A port load in the model's constraints would be in its arrivals
        # and again in a top's load. Flat timing sets the load itself.
        held = re.findall(r"^\s*(set_load|set_driving_cell)\b", Path(args.model_sdc).read_text(), re.M)
        if held:
            fail(f"the model's constraints keep {', '.join(sorted(set(held)))}")

        for corner, lib, libs, spef in (("SS", args.slow_lib, args.slow_libs, args.spef_slow),
                                        ("FF", args.fast_lib, args.fast_libs, args.spef_fast)):
            constraints = check_lib(args, corner, lib, ports, budgets, hold_free, out)
            check_flat(args, corner, libs, spef, constraints, budgets, hold_free, out)

    if failures:
        print(f"FAIL views_check ({len(failures)} failures)")
        return 1
    print("PASS views_check")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL views_check stopped: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
