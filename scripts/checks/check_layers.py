#!/usr/bin/env python3
"""The M7 reservation and the routing layers: obstruction bands, flow settings and routed wires.

Sign-off's routing check already fails any signal or clock wire above M7 (the
locked top_layer), so the routed part here only lists wire shapes by layer and
holds the reserved bands free of signal and clock wires.
"""

import argparse
import re
from pathlib import Path

import checklib
from checklib import CheckError

NAME = "check-layers"
BAND_WIDTH_MAX_UM = 4.1
KEEPOUT_WIDTH_MAX_UM = 1.0
TRACK_SHARE = 1 / 3
TRACK_SHARE_TOLERANCE = 0.03
TOP_SIGNAL_LAYER = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PLACED = ("6_cts.odb", "5_place.odb", "5_1_global.odb", "3_floorplan.odb")
ROUTED = ("8_final.odb", "7_route.odb")


def check_bands(values):
    """Band widths, heights, spacing and the share of M7 tracks they cover."""
    problems = []
    count = int(checklib.number(values, "m7_obstructions"))
    if count == 0:
        raise CheckError("no M7 obstruction")
    die = [float(value) for value in values["die_um"].split()]
    obstructions = sorted(tuple(float(value) for value in values[f"m7_obstruction_{index}"].split())
                          for index in range(count))
    # The route stage adds keep-outs of a fraction of a um beside the M7
    # supply straps (route_m7_keepout in flow/settings/route.tcl); they are
    # not part of the reservation
    bands = [box for box in obstructions if box[2] - box[0] > KEEPOUT_WIDTH_MAX_UM]
    keepouts = len(obstructions) - len(bands)
    if not bands:
        raise CheckError("no M7 band among the M7 obstructions")
    widest = max(x1 - x0 for x0, _, x1, _ in bands)
    if widest > BAND_WIDTH_MAX_UM:
        problems.append(f"a band is {widest:.3f} um wide")
    short = [band for band in bands if band[1] > die[1] or band[3] < die[3]]
    if short:
        problems.append(f"{len(short)} bands stop short of the die's height")
    pitches = [b[0] - a[0] for a, b in zip(bands, bands[1:])]
    pitch = max(pitches) if pitches else 0.0
    if pitches and max(pitches) - min(pitches) > 0.01:
        problems.append(f"band pitch varies from {min(pitches):.3f} to {max(pitches):.3f} um")
    west = bands[0][0] - die[0]
    east = die[2] - bands[-1][2]
    if len(bands) < 2 or max(west, east) > pitch:
        problems.append(f"the bands leave {west:.3f} um on the west and {east:.3f} um on the east edge uncovered")

    tracks = []
    for pattern in range(int(checklib.number(values, "m7_track_patterns"))):
        origin, lines, step = values[f"m7_track_pattern_{pattern}"].split()
        tracks += [float(origin) + line * float(step) for line in range(int(lines))]
    if not tracks:
        raise CheckError("no M7 track grid")
    covered = sum(1 for x in tracks if any(x0 < x < x1 for x0, _, x1, _ in bands))
    share = covered / len(tracks)
    if abs(share - TRACK_SHARE) > TRACK_SHARE_TOLERANCE:
        problems.append(f"the bands cover {100 * share:.1f}% of the M7 tracks")
    summary = (f"{len(bands)} M7 bands up to {widest:.3f} um wide at {pitch:.3f} um pitch "
               f"cover {covered} of {len(tracks)} tracks ({100 * share:.1f}%), {keepouts} strap keep-outs")
    return problems, summary


def check_settings():
    """The flow's own layer settings stop signals and clocks at M7."""
    problems = []
    top = LAYERS.index(TOP_SIGNAL_LAYER)
    route_layers = checklib.ROOT / "build" / "tech" / "route_layers.tcl"
    if not route_layers.exists():
        raise CheckError("no build/tech/route_layers.tcl")
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)\s+-clock\s+(M\d)-(M\d)", route_layers.read_text())
    if not match:
        raise CheckError("no set_routing_layers -signal and -clock in build/tech/route_layers.tcl")
    tops = {"signal routing": match.group(2), "clock routing": match.group(4)}

    # Any other top layer that the flow states must agree
    tech = checklib.ROOT / "build" / "tech" / "tech.tcl"
    if tech.exists():
        stated = checklib.tcl_settings(tech).get("routing_layers")
        if stated:
            tops["technology set-up"] = stated.split()[-1]
    stated = checklib.flow_settings().get("route_max_layer")
    if stated:
        tops["route_max_layer"] = stated
    for source, layer in tops.items():
        if layer not in LAYERS or LAYERS.index(layer) > top:
            problems.append(f"{source} reaches {layer}")
    return problems, f"signal {match.group(1)}-{match.group(2)}, clock {match.group(3)}-{match.group(4)}"


def check_wires(values):
    """No signal or clock wire inside the reserved bands; wire shapes by layer."""
    routed = int(checklib.number(values, "routed_nets"))
    if routed == 0:
        raise CheckError("no routed net")
    in_bands = values.get("m7_band_wires", "").split()
    if not in_bands:
        raise CheckError("no count of wires in the M7 bands")
    problems = []
    if int(in_bands[0]):
        problems.append(f"{in_bands[0]} M7 wire shapes lie in the reserved bands (first net {in_bands[1]})")
    by_layer = {}
    for key, value in values.items():
        match = re.match(r"shapes_(\w+)_(M\d)$", key)
        if match:
            by_layer[match.group(2)] = by_layer.get(match.group(2), 0) + int(value)
    layers = " ".join(f"{layer}:{by_layer[layer]}" for layer in LAYERS if layer in by_layer)
    return problems, f"{routed} routed nets, wire shapes by layer {layers}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="placed database for the bands (default: the latest)")
    parser.add_argument("--routed-db", help="routed database (default: the final, else the routed one)")
    parser.add_argument("--self-test", action="store_true",
                        help="judge a copy of the placed database with every other band removed")
    args = parser.parse_args()
    folder = checklib.scratch("layers")

    routed_db = Path(args.routed_db) if args.routed_db else checklib.latest(*ROUTED)
    placed_db = Path(args.db) if args.db else (routed_db or checklib.latest(*PLACED))
    if placed_db is None:
        checklib.fail(NAME, "no floorplan, placed or routed database in build/fsync")
    if args.self_test:
        placed_db = fewer_bands(placed_db, folder)
        routed_db = None

    problems = []
    parts = []
    try:
        band_problems, text = check_bands(checklib.db_figures(placed_db, folder))
        problems += band_problems
        parts.append(f"{placed_db.name}: {text}")
        setting_problems, text = check_settings()
        problems += setting_problems
        parts.append(text)
        if routed_db is None:
            problems.append("wire part not run: no routed database")
        else:
            wire_problems, text = check_wires(checklib.db_figures(routed_db, folder, wires=True))
            problems += wire_problems
            parts.append(f"{routed_db.name}: {text}")
    except CheckError as error:
        problems.append(f"could not run: {error}")

    passed = not problems
    text = "; ".join(parts) + ("" if passed else " -- " + "; ".join(problems))
    if args.self_test:
        band_failed = any("M7 tracks" in problem or "uncovered" in problem or "pitch" in problem
                          for problem in problems)
        checklib.finish(NAME + " self-test", band_failed,
                        f"copy with every other M7 band removed {'failed' if band_failed else 'passed'}: {text}")
    checklib.finish(NAME, passed, text)


def fewer_bands(database, folder):
    """A copy of the database with every other M7 obstruction removed."""
    try:
        return checklib.damaged_copy(database, folder, "bands_bad", """
set m7 [[ord::get_db_tech] findLayer M7]
set index 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne $m7} continue
  if {[incr index] % 2} {
    odb::dbObstruction_destroy $obstruction
  }
}""")
    except CheckError as error:
        checklib.fail(NAME + " self-test", f"can't make the damaged copy: {error}")


if __name__ == "__main__":
    checklib.guard(NAME, main)
