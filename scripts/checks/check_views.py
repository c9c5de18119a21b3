#!/usr/bin/env python3
"""Read-back of the hand-off views against the final database they were written from.

Each timing model is compared port by port with the flat netlist, both with
plain port delays. The model sits alone in a wrapper without derates, since its
arcs carry them, and the two are compared at the constraints' output load and
at a second one.
"""

import argparse
import hashlib
import os
import re
import shutil
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import checklib
from checklib import CheckError

NAME = "check-views"
MODES = ("func", "shift")
CORNER_LIBS = {"ss": "slow_libs", "ff": "fast_libs", "tt": "typical_libs"}
MODEL_LIMIT_PS = 3.0
SDC_LIMIT_PS = 2.0
SECOND_LOAD_FF = 16.0
PIN_CLEARANCE_UM = 0.1
BAND_LAYER = "M7"
POWER_LAYER = "M9"
OPEN_LAYERS = ("M9", "Pad")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SIDES = ("max_rise", "max_fall", "min_rise", "min_fall")
SESSIONS = 2

PORT_SLACKS = """
proc write_port_slacks {path} {
  set file [open $path w]
  foreach port [get_ports *] {
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [get_property $port $property]
    }
    puts $file "[get_full_name $port] [join $values]"
  }
  close $file
}
"""


# Geometry, boxes in database units as (x0, y0, x1, y1)

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(boxes):
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)


def subtract(base, holes):
    """Disjoint rectangles covering base outside the union of holes."""
    holes = [(max(h[0], base[0]), max(h[1], base[1]), min(h[2], base[2]), min(h[3], base[3]))
             for h in holes if overlaps(h, base)]
    edges = sorted({base[1], base[3]} | {h[1] for h in holes} | {h[3] for h in holes})
    left_over = []
    for bottom, top in zip(edges, edges[1:]):
        x = base[0]
        for left, right in sorted((h[0], h[2]) for h in holes if h[1] <= bottom and h[3] >= top):
            if left > x:
                left_over.append((x, bottom, left, top))
            x = max(x, right)
        if x < base[2]:
            left_over.append((x, bottom, base[2], top))
    return left_over


def bloat(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


# Readers

def read_lef(path, dbu):
    """Macro name, size, pins {name: (direction, use, [(layer, box)])} and obstructions {layer: [box]}."""
    if not path.exists():
        raise CheckError(f"no {path.name}")
    macro = {"name": None, "size": None, "origin": None, "pins": {}, "obs": {}}
    to_dbu = lambda value: round(float(value) * dbu)
    section = pin = layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.replace(";", " ").split()
        if not fields or fields[0] == "#":
            continue
        key = fields[0]
        if key == "MACRO":
            macro["name"] = fields[1]
            section = "macro"
        elif key == "SIZE" and section == "macro":
            macro["size"] = (to_dbu(fields[1]), to_dbu(fields[3]))
        elif key == "ORIGIN":
            macro["origin"] = (to_dbu(fields[1]), to_dbu(fields[2]))
        elif key == "PIN":
            pin = fields[1]
            macro["pins"][pin] = [None, None, []]
            section = "pin"
        elif key == "DIRECTION" and section == "pin":
            macro["pins"][pin][0] = fields[1]
        elif key == "USE" and section == "pin":
            macro["pins"][pin][1] = fields[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = fields[1]
        elif key == "RECT" and section in ("pin", "obs"):
            box = tuple(to_dbu(value) for value in fields[1:5])
            if section == "pin":
                macro["pins"][pin][2].append((layer, box))
            else:
                macro["obs"].setdefault(layer, []).append(box)
        elif key == "END" and section == "pin" and len(fields) > 1 and fields[1] == pin:
            section = "macro"
        elif key == "END" and section == "obs" and len(fields) == 1:
            section = "macro"
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "CLASS", "FOREIGN", "SYMMETRY",
                     "PORT", "END", "SITE", "SHAPE"):
            continue
        else:
            raise CheckError(f"{path.name} line {number} unparsed: {line.strip()}")
    if macro["name"] is None or macro["size"] is None:
        raise CheckError(f"{path.name} has no macro with a size")
    return macro


def read_lef_vias(path, dbu):
    """Boxes of each fixed via of a technology LEF, by layer."""
    vias = {}
    via = layer = None
    for line in Path(path).read_text().splitlines():
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "VIA" and len(fields) > 1:
            via = fields[1]
            vias[via] = {}
        elif via and fields[0] == "LAYER":
            layer = fields[1]
        elif via and fields[0] == "RECT":
            vias[via].setdefault(layer, []).append(tuple(round(float(v) * dbu) for v in fields[1:5]))
        elif via and fields[0] == "END":
            via = None
    return vias


def def_via(fields):
    """Boxes by layer of a DEF VIAS entry, either a via rule or plain rectangles."""
    text = " ".join(fields)
    boxes = {}
    if "+ VIARULE" in text:
        numbers = lambda key, count: [int(v) for v in re.search(rf"\+ {key} " + " ".join([r"(-?\d+)"] * count),
                                                               text).groups()]
        if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text):
            raise CheckError(f"DEF via {fields[1]} has an origin, offset or pattern, which this check does not read")
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2)
        bottom, _, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        boxes[bottom] = [(-width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y)]
        boxes[top] = [(-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y)]
    else:
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            boxes.setdefault(layer, []).append((int(x0), int(y0), int(x1), int(y1)))
    return boxes


def read_def(path, tech_lef):
    """Die, pins, band obstructions, cell count and every routed shape on the band layer."""
    if not path.exists():
        raise CheckError(f"no {path.name}")
    design = {"die": None, "dbu": None, "pins": {}, "bands": [], "cells": 0, "physical": 0, "band_shapes": []}
    vias = widths = via_pattern = None
    section = None
    statement = []
    band_vias = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "END" and len(fields) > 1:
                section = None
                continue
            if section is None:
                if key == "UNITS":
                    design["dbu"] = int(fields[3])
                    vias = read_lef_vias(tech_lef, design["dbu"])
                    widths = layer_widths(tech_lef, design["dbu"])
                elif key == "DIEAREA":
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif key in ("VIAS", "PINS", "BLOCKAGES", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section = key
                    if key in ("SPECIALNETS", "NETS") and band_vias is None:
                        band_vias = {name for name, boxes in vias.items() if BAND_LAYER in boxes}
                        via_pattern = re.compile(r"\b(" + "|".join(map(re.escape, band_vias)) + r")\b") \
                            if band_vias else None
                continue
            if section in ("VIAS", "PINS", "BLOCKAGES"):
                statement += fields
                if fields[-1] != ";":
                    continue
                if section == "VIAS":
                    vias[statement[1]] = def_via(statement)
                elif section == "PINS":
                    read_def_pin(statement, design)
                elif statement[:3] == ["-", "LAYER", BAND_LAYER] and "RECT" in statement:
                    values = [int(v) for v in re.findall(r"-?\d+", " ".join(statement[statement.index("RECT"):]))]
                    design["bands"].append(tuple(values[:4]))
                statement = []
            elif section == "COMPONENTS" and key == "-":
                if PHYSICAL_CELLS.match(fields[2]):
                    design["physical"] += 1
                else:
                    design["cells"] += 1
            elif section in ("SPECIALNETS", "NETS"):
                if f" {BAND_LAYER} " in line or (via_pattern and via_pattern.search(line)):
                    design["band_shapes"] += route_shapes(line, section, vias, widths)
    if design["die"] is None or design["dbu"] is None:
        raise CheckError(f"{path.name} has no DIEAREA or UNITS")
    return design


def read_def_pin(fields, design):
    text = " ".join(fields)
    name = fields[1]
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not place:
        raise CheckError(f"DEF pin {name} is not placed")
    if place.group(3) != "N":
        raise CheckError(f"DEF pin {name} has orientation {place.group(3)}, which this check does not read")
    x, y = int(place.group(1)), int(place.group(2))
    shapes = [(layer, (int(x0) + x, int(y0) + y, int(x1) + x, int(y1) + y)) for layer, x0, y0, x1, y1 in
              re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    design["pins"][name] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL", shapes)


def route_shapes(line, section, vias, widths):
    """Boxes on the band layer of one routing statement: wire segments, patches and vias."""
    boxes = []
    match = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s*(\d+)?", line)
    if not match:
        return boxes
    layer = match.group(1)
    width = int(match.group(2)) if section == "SPECIALNETS" and match.group(2) else widths.get(layer, 0)
    points = []
    x = y = None
    for token in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(\S+)",
                            line[match.end():]):
        if token[0]:
            x = x if token[0] == "*" else int(token[0])
            y = y if token[1] == "*" else int(token[1])
            points.append((x, y))
        elif token[2] and layer == BAND_LAYER:
            x0, y0, x1, y1 = (int(v) for v in token[2:6])
            boxes.append((x + x0, y + y0, x + x1, y + y1))
        elif token[6] in vias and x is not None:
            for box in vias[token[6]].get(BAND_LAYER, []):
                boxes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
    if layer == BAND_LAYER and len(points) > 1:
        half = width // 2
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        boxes.append((min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
    return boxes


def layer_widths(tech_lef, dbu):
    widths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"] and len(fields) == 2:
            layer = fields[1]
        elif fields[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = round(float(fields[1]) * dbu)
        elif fields[:1] == ["END"]:
            layer = None if len(fields) > 1 and fields[1] == layer else layer
    return widths


# LEF against DEF

def lef_problems(macro, design):
    problems = []
    die = design["die"]
    dbu = design["dbu"]
    shift = lambda box: (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])
    if macro["size"] != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"size {macro['size']} against the die {die}")
    if macro["origin"] not in (None, (0, 0)):
        problems.append(f"origin {macro['origin']}")

    # Pins
    missing = sorted(set(design["pins"]) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(design["pins"]))
    if missing or extra:
        problems.append(f"pins missing {missing[:5]} ({len(missing)}), extra {extra[:5]} ({len(extra)})")
    outline = (0, 0, die[2] - die[0], die[3] - die[1])
    for name in sorted(set(design["pins"]) & set(macro["pins"])):
        direction, use, shapes = design["pins"][name]
        lef_direction, lef_use, lef_shapes = macro["pins"][name]
        if (direction, use) != (lef_direction, lef_use):
            problems.append(f"pin {name} is {lef_direction} {lef_use} against {direction} {use}")
        if sorted((layer, shift(box)) for layer, box in shapes) != sorted(lef_shapes):
            problems.append(f"pin {name} shapes {sorted(lef_shapes)[:2]} against {sorted((l, shift(b)) for l, b in shapes)[:2]}")
        if use in ("POWER", "GROUND"):
            if any(layer != POWER_LAYER for layer, _ in lef_shapes):
                problems.append(f"supply pin {name} has shapes off {POWER_LAYER}")
        elif not any(box[0] == 0 or box[1] == 0 or box[2] == outline[2] or box[3] == outline[3]
                     for _, box in lef_shapes):
            problems.append(f"pin {name} does not reach the outline")

    # Obstructions
    signal_pins = {}
    for name, (_, use, shapes) in macro["pins"].items():
        if use not in ("POWER", "GROUND"):
            for layer, box in shapes:
                signal_pins.setdefault(layer, []).append(box)
    # Reserved bands are the M7 blockages wider than 1 um; the keep-outs beside
    # the M7 straps are narrower and must stay covered
    bands = [shift(box) for box in design["bands"] if box[2] - box[0] > dbu]
    if not bands:
        problems.append(f"the DEF has no {BAND_LAYER} bands")
    clearance = round(PIN_CLEARANCE_UM * dbu)
    routing = [f"M{level}" for level in range(1, 9)]
    for layer in sorted(set(macro["obs"]) - set(routing)):
        if layer in OPEN_LAYERS:
            problems.append(f"obstruction on {layer}, which carries only the supply pins")
    for layer in routing:
        boxes = macro["obs"].get(layer, [])
        if any(box[0] < 0 or box[1] < 0 or box[2] > outline[2] or box[3] > outline[3] for box in boxes):
            problems.append(f"{layer} obstruction outside the outline")
        open_parts = subtract(outline, boxes)
        allowed = [bloat(box, clearance) for box in signal_pins.get(layer, [])]
        if layer == BAND_LAYER:
            allowed += bands
            covered_bands = [box for band in bands for box in boxes if overlaps(box, band)]
            if covered_bands:
                problems.append(f"{len(covered_bands)} {layer} obstructions over the reserved bands")
            if area(open_parts) < area(bands):
                problems.append(f"{layer} leaves {area(open_parts) / dbu ** 2:.1f} um2 open, under the bands' "
                                f"{area(bands) / dbu ** 2:.1f} um2")
        stray = [part for box in open_parts for part in subtract(box, allowed)]
        if stray:
            problems.append(f"{layer} open over {area(stray) / dbu ** 2:.3f} um2 away from pins"
                            + (" and bands" if layer == BAND_LAYER else "") + f", first at {stray[0]}")
        blocked = [box for box in signal_pins.get(layer, []) for obs in boxes if overlaps(box, obs)]
        if blocked:
            problems.append(f"{len(blocked)} {layer} pin shapes under obstructions")

    # Nothing of the block in the open bands
    obs = macro["obs"].get(BAND_LAYER, [])
    bare = [box for box in design["band_shapes"] if subtract(shift(box), obs)]
    if bare:
        problems.append(f"{len(bare)} routed {BAND_LAYER} shapes of the DEF are not obstructed, first at {bare[0]}")
    return problems


# Netlist, parasitics and constraints

def netlist_ports(path):
    """Port names bit by bit, with direction, from the declarations of a flat netlist."""
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);",
                                                Path(path).read_text(), re.M):
        if msb:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CheckError(f"no ports in the header of {path.name}")
    return ports


def sdc_commands(text):
    return [line.strip() for line in re.sub(r"\\\n\s*", " ", text).splitlines() if line.strip()]


def sdc_problems(text):
    """What keeps an SDC from standing alone."""
    problems = []
    for command in sdc_commands(text):
        if command.startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        if re.match(r"(source|package|load|namespace|proc)\b", bare):
            problems.append(f"runs {bare.split()[0]}: {command[:80]}")
        if re.search(r"\$\w", bare) or "[expr" in bare:
            problems.append(f"unresolved value: {command[:80]}")
        if re.search(r"/opt/|constraints/|at_mean_arrival|mean_clock_arrival", command):
            problems.append(f"refers outside the views: {command[:80]}")
    return problems


def plain_sdc(text, model):
    """The constraints with plain port delays and no port drivers; for the model, without inner objects."""
    lines = []
    for command in sdc_commands(text):
        command = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command)
        if command.startswith("set_driving_cell"):
            continue
        if model and (re.match(r"(current_design|set_timing_derate)\b", command)
                      or re.search(r"get_(pins|cells|nets|lib_cells)\b", command)):
            continue
        lines.append(command)
    return "\n".join(lines) + "\n"


def held_ports(text):
    """Clock source ports and ports under set_max_delay, which the comparison leaves out."""
    held = set()
    for command in sdc_commands(text):
        if command.startswith(("create_clock", "set_max_delay")):
            held.update(re.findall(r"get_ports \{([^}]*)\}", command))
    return held


def libraries(corner):
    return f"""source $::env(TECH_DIR)/tech.tcl
foreach lib [concat ${CORNER_LIBS[corner]} $macro_libs] {{
  read_liberty $lib
}}
"""


def readback_script(corner, netlist, spef, sdc, folder):
    return libraries(corner) + f"""puts "MARK netlist"
read_verilog {netlist}
link_design fsync
puts "RESULT instances [llength [get_cells *]]"
read_spef {spef}
report_parasitic_annotation -report_unannotated > {folder}/unannotated.txt
set loaded 0
set open 0
set file [open {folder}/unannotated.txt]
foreach line [split [read $file] "\\n"] {{
  set name [string trim $line]
  if {{$name eq "" || [string match "Found *" $name]}} continue
  if {{[string first / $name] < 0}} {{
    set driver [get_ports -quiet $name]
  }} else {{
    set driver [get_pins -quiet $name]
  }}
  set net [get_nets -quiet -of_objects $driver]
  if {{![llength $driver] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}} {{
    incr loaded
  }} else {{
    incr open
  }}
}}
close $file
puts "RESULT unannotated_loaded $loaded"
puts "RESULT unannotated_open $open"
puts "MARK constraints"
read_sdc {sdc}
puts "MARK timing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
"""


def flat_script(corner, netlist, spef, sdc, folder, scan_case=False):
    # OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
    # so in shift mode the case value moves from the port to the scan flops.
    case = SCAN_CASE if scan_case else ""
    return libraries(corner) + PORT_SLACKS + f"""read_verilog {netlist}
link_design fsync
read_spef {spef}
read_sdc {sdc}
{case}write_port_slacks {folder}/flat_load.txt
set_load -pin_load {SECOND_LOAD_FF} [all_outputs]
# A new load is timed wrongly until the parasitics are read again.
read_spef {spef}
write_port_slacks {folder}/flat_second.txt
"""


SCAN_CASE = """unset_case_analysis [get_ports scan_en]
set scan_pins {}
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */SE [get_full_name $pin]]} {
      lappend scan_pins $pin
    }
  }
}
set_case_analysis 1 $scan_pins
"""


def scan_held(text):
    """Whether the constraints hold scan_en at 1 on its port (shift mode)."""
    return any(re.match(r"set_case_analysis 1 \[get_ports \{?scan_en\}?\]", command) for command in sdc_commands(text))


def case_ports(text):
    """Ports under case analysis, which carry no timing."""
    ports = set()
    for command in sdc_commands(text):
        if command.startswith("set_case_analysis"):
            ports.update(re.findall(r"get_ports \{?([^}\]\s]*)\}?\]", command))
    return ports


def untimed_ports(flat, exempt):
    """Ports that the flat netlist times on no side, clocks and case ports aside."""
    return sorted(port for port, values in flat.items() if port not in exempt and all(value is None for value in values))


def model_script(max_lib, min_lib, wrapper, sdc, folder):
    return PORT_SLACKS + f"""read_liberty -max {max_lib}
read_liberty -min {min_lib}
read_verilog {wrapper}
link_design fsync_model
read_sdc {sdc}
write_port_slacks {folder}/model_load.txt
set_load -pin_load {SECOND_LOAD_FF} [all_outputs]
write_port_slacks {folder}/model_second.txt
"""


def wrapper_netlist(ports):
    buses = {}
    for name, direction in ports.items():
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])[1].append(index)
    lines = [f"module fsync_model ({', '.join(buses)});"]
    for base, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  fsync u_fsync ({', '.join(f'.{base}({base})' for base in buses)});")
    return "\n".join(lines + ["endmodule"]) + "\n"


def port_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"unparsed line in {path}: {line}")
        slacks[fields[0]] = [None if "INF" in value else float(value) for value in fields[1:]]
    return slacks


def compare_slacks(flat, model, held):
    """Largest difference and the problems, port by port."""
    problems = []
    largest = 0.0
    for port in sorted(set(flat) | set(model)):
        if port in held:
            continue
        if port not in flat or port not in model:
            problems.append(f"{port} only in the {'flat netlist' if port in flat else 'model'}")
            continue
        for side, first, second in zip(SIDES, flat[port], model[port]):
            if (first is None) != (second is None):
                problems.append(f"{port} {side} constrained in the {'model' if first is None else 'flat netlist'} only")
            elif first is not None:
                largest = max(largest, abs(first - second))
                if abs(first - second) > MODEL_LIMIT_PS:
                    problems.append(f"{port} {side} {second:.1f} ps in the model, {first:.1f} ps flat")
    return largest, problems


def lib_pins(path):
    text = Path(path).read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", text, re.M)
    if cells != ["fsync"]:
        raise CheckError(f"{path.name} holds cells {cells}, not fsync alone")
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))


# Sessions

def sta(script, folder, name, timeout=1800):
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / f"{name}.tcl"
    path.write_text(script)
    return checklib.run(["sta", "-no_init", "-exit", "-threads", "1", str(path)], folder / f"{name}.log",
                        timeout, cwd=folder)


def readback(views, mode, corner, folder, netlist=None, spef=None, sdc=None):
    """Problems of the netlist, parasitics and constraints read alone, with the worst slacks."""
    netlist = netlist or views / "fsync.v"
    spef = spef or views / f"fsync_{corner}.spef"
    sdc = sdc or views / f"fsync_{mode}.sdc"
    problems = [f"{sdc.name} {problem}" for problem in sdc_problems(sdc.read_text())]
    output = sta(readback_script(corner, netlist, spef, sdc, folder), folder, "readback")
    tail = output.split("MARK netlist", 1)[-1]
    for line in tail.splitlines():
        if re.match(r"(Warning|Error)", line):
            problems.append(f"sta: {line.strip()[:120]}")
    values = checklib.results(output)
    if checklib.number(values, "unannotated_loaded"):
        problems.append(f"{spef.name}: {values['unannotated_loaded']} loaded nets without parasitics")
    slacks = dict(re.findall(r"worst slack (max|min) (\S+)", output))
    if set(slacks) != {"max", "min"}:
        raise CheckError(f"no worst slacks in {folder}/readback.log")
    return problems, checklib.number(values, "instances"), {side: float(value) for side, value in slacks.items()}


def model_check(views, mode, corner, folder, max_lib=None, min_lib=None, flat_folder=None):
    """Largest port slack difference between the model and the flat netlist, and the problems."""
    max_lib = max_lib or views / f"fsync_{mode}_{corner}_max.lib"
    min_lib = min_lib or views / f"fsync_{mode}_{corner}_min.lib"
    text = (views / f"fsync_{mode}.sdc").read_text()
    folder.mkdir(parents=True, exist_ok=True)
    ports = netlist_ports(views / "fsync.v")
    problems = []
    for lib in (max_lib, min_lib):
        pins = lib_pins(lib)
        if pins != set(ports):
            problems.append(f"{lib.name} pins differ from the netlist ports: "
                            f"{sorted(pins - set(ports))[:4]} {sorted(set(ports) - pins)[:4]}")
    if flat_folder is None:
        flat_folder = folder
        (folder / "flat.sdc").write_text(plain_sdc(text, model=False))
        sta(flat_script(corner, views / "fsync.v", views / f"fsync_{corner}.spef", folder / "flat.sdc", folder,
                        scan_case=scan_held(text)), folder, "flat")
    (folder / "model.sdc").write_text(plain_sdc(text, model=True))
    (folder / "wrapper.v").write_text(wrapper_netlist(ports))
    output = sta(model_script(max_lib, min_lib, folder / "wrapper.v", folder / "model.sdc", folder), folder, "model")
    problems += [f"sta: {line.strip()[:120]}" for line in output.splitlines() if re.match(r"(Warning|Error)", line)]
    held = held_ports(text) | case_ports(text)
    flat = {port: values for port, values in port_slacks(flat_folder / "flat_load.txt").items() if port in ports}
    for port in untimed_ports(flat, held):
        problems.append(f"{port} has no timing in the flat netlist")
    largest = {}
    for load in ("load", "second"):
        largest[load], found = compare_slacks(port_slacks(flat_folder / f"flat_{load}.txt"),
                                              port_slacks(folder / f"model_{load}.txt"), held)
        problems += [f"{'second load' if load == 'second' else 'load'}: {problem}" for problem in found]
    return problems, largest


def reference_slacks(build, mode):
    path = build / "reports" / f"views_{mode}_timing.txt"
    if not path.exists():
        raise CheckError(f"no {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        corner, side, value = line.split()
        slacks[(corner, "max" if side == "setup" else "min")] = None if value == "INF" else float(value)
    return slacks


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def gds_problems(gds, design):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CheckError(f"can't read the GDS: {error}")
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["fsync"]:
        return [f"{gds.name} has top cells {tops[:4]}"]
    box = layout.top_cell().dbbox()
    die = [value / design["dbu"] for value in design["die"]]
    if box.left < die[0] - 1e-3 or box.bottom < die[1] - 1e-3 or box.right > die[2] + 1e-3 or box.top > die[3] + 1e-3:
        return [f"{gds.name} extends to {box} beyond the die {die}"]
    return []


# Damaged copies

def damaged_lef(text, kind):
    """The first signal pin moved by 1 um, or an obstruction over the first band."""
    if kind == "pin":
        match = re.search(r"PIN (?!VDD|VSS)\S+\n(?:.*\n)*?\s+RECT (\S+) (\S+) (\S+)", text)
        if not match:
            raise CheckError("no signal pin to move in the LEF")
        moved = f"{float(match.group(1)) + 1:g} {match.group(2)} {float(match.group(3)) + 1:g}"
        return text[:match.start(1)] + moved + text[match.end(3):]
    match = re.search(rf"LAYER {BAND_LAYER} ;\n", text[text.find("  OBS"):])
    if "  OBS" not in text or not match:
        raise CheckError(f"no {BAND_LAYER} obstruction in the LEF")
    start = text.index("  OBS") + match.end()
    return text[:start] + "      RECT 0 0 20 20 ;\n" + text[start:]


def damaged_netlist(source, target):
    """A copy without its first cell."""
    with open(source) as stream, open(target, "w") as out:
        removed = False
        skipping = False
        for line in stream:
            if not removed and re.match(r"\s+[A-Z]\w+_ASAP7_75t_\w+\s+\S+\s*\(", line):
                skipping = True
            if skipping:
                if line.rstrip().endswith(");"):
                    skipping = False
                    removed = True
                continue
            out.write(line)
    if not removed:
        raise CheckError(f"no cell to remove in {source.name}")


def damaged_spef(source, target):
    """A copy without the parasitics of the first net with two connections or more."""
    with open(source) as stream, open(target, "w") as out:
        net = []
        done = False
        for line in stream:
            if not done and line.startswith("*D_NET"):
                net = [line]
                continue
            if net:
                net.append(line)
                if line.startswith("*END"):
                    if sum(entry.startswith(("*I ", "*P ")) for entry in net) >= 2:
                        done = True
                    else:
                        out.writelines(net)
                    net = []
                continue
            out.write(line)
    if not done:
        raise CheckError(f"no net to remove in {source.name}")


def damaged_lib(text):
    """The first setup arc 10 ps longer."""
    match = re.search(r'timing_type : setup_rising;\n\s+rise_constraint\(scalar\) \{\n\s+values\("([^"]+)"\)', text)
    if not match:
        raise CheckError("no setup arc in the model")
    return text[:match.start(1)] + f"{float(match.group(1)) + 10:.5f}" + text[match.end(1):]


def self_test(views, build, folder, corner):
    """Each damaged view must fail the part of the check that reads it."""
    mode = MODES[0]
    tech = tech_settings()
    design = read_def(build / "8_final.def", tech["tech_lef"])
    lef_text = (views / "fsync.lef").read_text()
    caught = {}
    for kind in ("pin", "band"):
        path = folder / f"lef_{kind}.lef"
        path.write_text(damaged_lef(lef_text, kind))
        caught[f"LEF {kind}"] = lef_problems(read_lef(path, design["dbu"]), design)
    good_lef = lef_problems(read_lef(views / "fsync.lef", design["dbu"]), design)

    damaged_netlist(views / "fsync.v", folder / "fsync_cut.v")
    damaged_spef(views / f"fsync_{corner}.spef", folder / "fsync_cut.spef")
    sdc_text = (views / f"fsync_{mode}.sdc").read_text()
    if "[get_ports {in_valid}]" not in sdc_text:
        raise CheckError(f"no in_valid in fsync_{mode}.sdc to misspell")
    (folder / "typo.sdc").write_text(sdc_text.replace("[get_ports {in_valid}]", "[get_ports {in_valdi}]", 1))
    (folder / "sourced.sdc").write_text("source /opt/signoff/sdc.tcl\n" + sdc_text)
    max_text = (views / f"fsync_{mode}_{corner}_max.lib").read_text()
    (folder / "setup.lib").write_text(damaged_lib(max_text))
    # a min library with the longest paths' arcs, which the raw model gave for hold
    late, renamed = re.subn(r"library \((\w+)_max\)", r"library (\1_min)", max_text, count=1)
    if not renamed:
        raise CheckError(f"no library name in fsync_{mode}_{corner}_max.lib")
    (folder / "late.lib").write_text(late)

    def readback_problems(name, **damage):
        problems, instances, _ = readback(views, mode, corner, folder / name, **damage)
        if instances != design["cells"]:
            problems.append(f"{instances:.0f} instances in the netlist against {design['cells']} cells in the DEF")
        return problems

    # A damaged view that stops the tool fails the check as well.
    def damaged(job):
        try:
            return job()
        except CheckError as error:
            return [f"could not run: {error}"]

    jobs = {
        "good": lambda: readback_problems("good"),
        "model good": lambda: model_check(views, mode, corner, folder / "model_good")[0],
        "netlist": lambda: damaged(lambda: readback_problems("netlist", netlist=folder / "fsync_cut.v")),
        "SPEF": lambda: damaged(lambda: readback_problems("spef", spef=folder / "fsync_cut.spef")),
        "SDC typo": lambda: damaged(lambda: readback_problems("typo", sdc=folder / "typo.sdc")),
        "SDC source": lambda: damaged(lambda: readback_problems("sourced", sdc=folder / "sourced.sdc")),
    }
    with ThreadPoolExecutor(SESSIONS) as pool:
        futures = {name: pool.submit(job) for name, job in jobs.items()}
        outcome = {name: future.result() for name, future in futures.items()}
    good_readback = outcome.pop("good")
    good_model = outcome.pop("model good")
    caught.update(outcome)
    caught["Liberty setup arc"] = damaged(lambda: model_check(views, mode, corner, folder / "model_setup",
                                                              max_lib=folder / "setup.lib",
                                                              flat_folder=folder / "model_good")[0])
    caught["Liberty min delays"] = damaged(lambda: model_check(views, mode, corner, folder / "model_min",
                                                               min_lib=folder / "late.lib",
                                                               flat_folder=folder / "model_good")[0])

    missed = [name for name, problems in caught.items() if not problems]
    good = good_lef + good_readback + good_model
    summary = "; ".join(f"{name}: {problems[0] if problems else 'not caught'}" for name, problems in caught.items())
    checklib.finish(NAME + " self-test", not missed and not good,
                    f"{mode} at {corner}: the views as written "
                    f"{'passed' if not good else 'failed (' + good[0] + ')'}, "
                    f"{len(caught) - len(missed)} of {len(caught)} damaged views failed ({summary})")


def tech_settings():
    tech = Path(os.environ.get("TECH_DIR", checklib.ROOT / "build" / "tech")) / "tech.tcl"
    if not tech.exists():
        raise CheckError(f"no technology set-up {tech}")
    settings = checklib.tcl_settings(tech)
    if "tech_lef" not in settings:
        raise CheckError(f"no tech_lef in {tech}")
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(checklib.BUILD), help="flow folder holding 8_final.* and views/")
    parser.add_argument("--corners", default="ss ff tt")
    parser.add_argument("--self-test", action="store_true",
                        help="damage each view in a copy and require that the check fails on it")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    views = build / "views"
    corners = args.corners.split()
    if not views.is_dir():
        checklib.fail(NAME, f"no views in {views}")
    folder = (checklib.scratch("views_bad" if args.self_test else "views") if build == checklib.BUILD.resolve()
              else build / "checks" / ("views_bad" if args.self_test else "views"))
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    if args.self_test:
        self_test(views, build, folder, corners[0])

    problems = []
    tech = tech_settings()

    # Copies of the final database's files
    for view, source in [("fsync.gds", "8_final.gds"), ("fsync.v", "8_final.v")] + \
            [(f"fsync_{corner}.spef", "8_final.spef") for corner in corners]:
        if not (views / view).exists() or not (build / source).exists():
            raise CheckError(f"no {view} or no {source}")
        if digest(views / view) != digest(build / source):
            problems.append(f"{view} differs from {source}")

    # Layout views
    design = read_def(build / "8_final.def", tech["tech_lef"])
    macro = read_lef(views / "fsync.lef", design["dbu"])
    problems += [f"fsync.lef: {problem}" for problem in lef_problems(macro, design)]
    problems += gds_problems(views / "fsync.gds", design)
    ports = netlist_ports(views / "fsync.v")
    signal_pins = {name for name, (_, use, _) in design["pins"].items() if use not in ("POWER", "GROUND")}
    if set(ports) != signal_pins:
        problems.append(f"netlist ports differ from the DEF pins: {sorted(set(ports) ^ signal_pins)[:5]}")

    # Timing views, two sessions at a time
    jobs = {}
    for mode in MODES:
        for corner in corners:
            jobs[("readback", mode, corner)] = (readback, (views, mode, corner, folder / f"{mode}_{corner}" / "readback"))
            jobs[("model", mode, corner)] = (model_check, (views, mode, corner, folder / f"{mode}_{corner}" / "model"))
    with ThreadPoolExecutor(SESSIONS) as pool:
        futures = {key: pool.submit(function, *arguments) for key, (function, arguments) in jobs.items()}
        outcome = {key: future.result() for key, future in futures.items()}

    figures = []
    for mode in MODES:
        reference = reference_slacks(build, mode)
        for corner in corners:
            found, instances, slacks = outcome[("readback", mode, corner)]
            problems += [f"{mode} {corner}: {problem}" for problem in found]
            if instances != design["cells"]:
                problems.append(f"{mode} {corner}: {instances:.0f} netlist instances against {design['cells']} "
                                f"cells in the DEF")
            for side in ("max", "min"):
                expected = reference.get((corner, side))
                if expected is None or abs(slacks[side] - expected) > SDC_LIMIT_PS:
                    problems.append(f"{mode} {corner}: worst {side} slack {slacks[side]:.2f} ps with fsync_{mode}.sdc, "
                                    f"{expected} ps with the project's constraints")
            found, largest = outcome[("model", mode, corner)]
            problems += [f"fsync_{mode}_{corner} models: {problem}" for problem in found]
            figures.append(f"{mode} {corner} {largest['load']:.2f}/{largest['second']:.2f}")

    wide = sum(1 for box in design["bands"] if box[2] - box[0] > design["dbu"])
    text = (f"{len(macro['pins'])} LEF pins, {wide} open {BAND_LAYER} bands, "
            f"{len(design['bands']) - wide} {BAND_LAYER} keep-outs covered; "
            f"{design['cells']} cells with {design['physical']} taps and fillers left out; models against flat, largest port slack difference in ps at the "
            f"constraints' load and at {SECOND_LOAD_FF:g} fF: {', '.join(figures)}")
    checklib.finish(NAME, not problems, text + ("" if not problems else f" -- {len(problems)} problems: "
                                                + "; ".join(problems[:8])))


if __name__ == "__main__":
    checklib.guard(NAME, main)
