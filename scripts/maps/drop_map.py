#!/usr/bin/env python3
"""Static drop map per tile, from the node voltages that the sign-off run's
ir check writes (ir/NET.voltage.csv, one row per grid node or pin).

Each tile shows the worst drop of any node in it, as a share of the supply:
for a power net the drop below the net's highest voltage (its feed points),
for a ground net the rise above its lowest. Writes a PNG with one panel per
net and a text summary with the worst node of each net.

    drop_map.py PNG SUMMARY NET=CSV [NET=CSV ...] [--supply V] [--tile UM]
"""

import argparse
import csv
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import heatmap  # noqa: E402


class MapError(Exception):
    pass


def pick(header, names):
    lowered = [name.strip().lower() for name in header]
    for name in names:
        if name in lowered:
            return lowered.index(name)
    return None


def read_nodes(path):
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if len(rows) < 2:
        raise MapError(f"{path}: no rows")
    header = rows[0]
    x = pick(header, ["x location", "x", "x_um", "x0", "x1", "xmin"])
    y = pick(header, ["y location", "y", "y_um", "y0", "y1", "ymin"])
    volts = pick(header, ["voltage", "voltage_v", "v", "volts", "volt"])
    layer = pick(header, ["layer"])
    if x is None or y is None or volts is None:
        raise MapError(f"{path}: no x, y and voltage columns in {header}")
    nodes = []
    for number, row in enumerate(rows[1:], 2):
        try:
            nodes.append((float(row[x]), float(row[y]), float(row[volts]),
                          row[layer] if layer is not None else ""))
        except (ValueError, IndexError):
            raise MapError(f"{path}:{number}: unparsed row {row}")
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("png")
    parser.add_argument("summary")
    parser.add_argument("nets", nargs="+", help="NET=CSV")
    parser.add_argument("--supply", type=float, default=None,
                        help="supply in volts (default: the power net's highest node voltage)")
    parser.add_argument("--tile", type=float, default=5.0)
    parser.add_argument("--limit", type=float, default=2.0, help="drop limit in percent, the ramp's top")
    args = parser.parse_args()
    try:
        loaded = []
        for item in args.nets:
            net, _, path = item.partition("=")
            if not path:
                raise MapError(f"{item}: give NET=CSV")
            loaded.append((net, read_nodes(path)))
        supply = args.supply
        if supply is None:
            supply = max(max(v for _, _, v, _ in nodes) for _, nodes in loaded)
        if supply <= 0:
            raise MapError("no positive supply voltage")
        x_max = max(max(n[0] for n in nodes) for _, nodes in loaded)
        y_max = max(max(n[1] for n in nodes) for _, nodes in loaded)
        x_min = min(min(n[0] for n in nodes) for _, nodes in loaded)
        y_min = min(min(n[1] for n in nodes) for _, nodes in loaded)
        cols = max(1, math.ceil((x_max - x_min) / args.tile))
        rows = max(1, math.ceil((y_max - y_min) / args.tile))
        maps = []
        lines = [f"Static drop per {args.tile:g} um tile ({cols} x {rows} tiles), worst node of each tile, "
                 f"as a share of {supply:.4f} V; ramp 0 to {args.limit:g}%, magenta above",
                 f"Panels left to right: {', '.join(net for net, _ in loaded)}"]
        for net, nodes in loaded:
            volts = [v for _, _, v, _ in nodes]
            ground = max(volts) < 0.5 * supply
            reference = min(volts) if ground else max(volts)
            grid = [[None] * cols for _ in range(rows)]
            worst = None
            for x, y, v, layer in nodes:
                drop = 100.0 * ((v - reference) if ground else (reference - v)) / supply
                col = min(int((x - x_min) / args.tile), cols - 1)
                row = min(int((y - y_min) / args.tile), rows - 1)
                if grid[row][col] is None or drop > grid[row][col]:
                    grid[row][col] = drop
                if worst is None or drop > worst[0]:
                    worst = (drop, x, y, layer)
            maps.append(grid)
            tiles = [value for line in grid for value in line if value is not None]
            lines.append(f"{net:4s} {len(nodes):8d} nodes  worst {worst[0]:.3f}% "
                         f"({worst[0] * supply * 10:.2f} mV) at ({worst[1]:.2f}, {worst[2]:.2f}) {worst[3]}  "
                         f"tiles over half the limit {sum(v > args.limit / 2 for v in tiles)}")
    except (MapError, OSError) as error:
        print(f"drop map: FAIL: {error}")
        return 1
    heatmap.panels_png(args.png, maps, 0.0, args.limit, scale=4, columns=len(maps))
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
