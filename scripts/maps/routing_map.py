#!/usr/bin/env python3
"""Routed track use per tile and layer, from the signal wires of a DEF.

For each routing layer, each tile's wire length along the layer's preferred
direction is divided by what the tile's tracks could hold (tile length times
the number of tracks that cross it). The preferred direction is the one that
carries most of the layer's wire; the track pitch is the DEF's TRACKS step
across it. Supply nets (SPECIALNETS) are left out, and so are obstructions:
on M7 a third of the tracks are reserved, so its use is read against all of
them. Writes a PNG with one panel per layer and a text summary.

    routing_map.py DEF PNG SUMMARY [--tile UM] [--layers M2,M3,...]
"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import heatmap  # noqa: E402


class MapError(Exception):
    pass


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise MapError("no UNITS or DIEAREA line")
    # Several patterns on one layer and axis (M2's seven offsets) add their
    # tracks; a repeated identical line counts once. The pitch kept is the
    # mean spacing of all tracks on that axis.
    patterns = set(re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M))
    density = {}
    for axis, _, step, layer in patterns:
        density.setdefault(layer, {}).setdefault(axis, 0.0)
        density[layer][axis] += 1.0 / int(step)
    tracks = {layer: {axis: 1.0 / value for axis, value in axes.items()} for layer, axes in density.items()}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise MapError("no NETS section")
    return int(units.group(1)), tuple(int(v) for v in die.groups()), tracks, nets.group(1)


def segments(nets_text):
    """(layer, x1, y1, x2, y2) of every routed wire segment."""
    tokens = nets_text.replace("(", " ( ").replace(")", " ) ").split()
    found = []
    index = 0
    layer = None
    last = None
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < count and tokens[index + 1] != "(":
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token in (";", "-"):
            layer = None
            last = None
        elif token == "RECT" or token == "VIRTUAL":
            # a patch or a jump: skip its coordinates
            close = tokens.index(")", index)
            if token == "VIRTUAL":
                last = None
            index = close + 1
            continue
        elif token == "(" and layer is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                raise MapError(f"unparsed point {' '.join(values)}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                found.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
            continue
        index += 1
    return found


def build(def_path, tile_um, layers):
    dbu, (x0, y0, x1, y1), tracks, nets_text = read_def(def_path)
    tile = tile_um * dbu
    cols = math.ceil((x1 - x0) / tile)
    rows = math.ceil((y1 - y0) / tile)
    wires = segments(nets_text)
    if not wires:
        raise MapError("no routed segment in NETS")
    length = {layer: [[0.0] * cols for _ in range(rows)] for layer in layers}
    along = {layer: {"x": 0, "y": 0} for layer in layers}
    for layer, ax, ay, bx, by in wires:
        if layer not in length:
            continue
        if ay == by:
            along[layer]["x"] += abs(bx - ax)
        elif ax == bx:
            along[layer]["y"] += abs(by - ay)
    maps = {}
    summary = []
    for layer in layers:
        direction = "x" if along[layer]["x"] >= along[layer]["y"] else "y"
        step = tracks.get(layer, {}).get("Y" if direction == "x" else "X")
        if not step:
            raise MapError(f"no TRACKS across {layer}")
        grid = length[layer]
        for name, ax, ay, bx, by in wires:
            if name != layer:
                continue
            if direction == "x" and ay == by:
                row = min(int((ay - y0) // tile), rows - 1)
                lo, hi = sorted((ax, bx))
                start = lo
                while start < hi:
                    col = min(int((start - x0) // tile), cols - 1)
                    end = min(hi, x0 + (col + 1) * tile)
                    grid[row][col] += end - start
                    start = end if end > start else hi
            elif direction == "y" and ax == bx:
                col = min(int((ax - x0) // tile), cols - 1)
                lo, hi = sorted((ay, by))
                start = lo
                while start < hi:
                    row = min(int((start - y0) // tile), rows - 1)
                    end = min(hi, y0 + (row + 1) * tile)
                    grid[row][col] += end - start
                    start = end if end > start else hi
        use = []
        for row in range(rows):
            line = []
            for col in range(cols):
                width = min(tile, x1 - (x0 + col * tile))
                height = min(tile, y1 - (y0 + row * tile))
                across, span = (height, width) if direction == "x" else (width, height)
                capacity = (across / step) * span
                line.append(grid[row][col] / capacity if capacity > 0 else None)
            use.append(line)
        maps[layer] = use
        values = sorted(v for line in use for v in line if v is not None)
        total_um = sum(sum(line) for line in grid) / dbu
        p95 = values[int(0.95 * (len(values) - 1))]
        summary.append(f"{layer:4s} {'horizontal' if direction == 'x' else 'vertical':10s} "
                       f"pitch {step / dbu:6.3f} um  wire {total_um:10.0f} um  "
                       f"mean {100 * sum(values) / len(values):5.1f}%  p95 {100 * p95:5.1f}%  "
                       f"max {100 * values[-1]:5.1f}%  tiles over 80% {sum(v > 0.8 for v in values):4d}")
    return maps, summary, (cols, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("summary")
    parser.add_argument("--tile", type=float, default=5.0)
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    args = parser.parse_args()
    layers = args.layers.split(",")
    try:
        maps, summary, (cols, rows) = build(args.def_file, args.tile, layers)
    except (MapError, OSError, ValueError) as error:
        print(f"routing map: FAIL: {error}")
        return 1
    heatmap.panels_png(args.png, [maps[layer] for layer in layers], 0.0, 1.0, scale=4)
    header = [f"Routed track use per {args.tile:g} um tile ({cols} x {rows} tiles), from {args.def_file}",
              f"Panels left to right, top to bottom: {', '.join(layers)}; ramp 0 to 100%, magenta over 100%",
              "Signal and clock wires only; reserved M7 tracks count as free."]
    Path(args.summary).write_text("\n".join(header + summary) + "\n")
    print("\n".join(header + summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
