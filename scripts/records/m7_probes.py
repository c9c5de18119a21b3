#!/usr/bin/env python3
"""Capacitance per um of isolated M7 wires in a routed database, by distance to the supply straps.

    m7_probes.py ROUTED_DB FOLDER

Lays probe wires of 8 um in the free M7 tracks of the database
(m7_probes.tcl), every 16th track in each of four runs so that no two
probes lie within 1 um of each other, extracts them with the kit's rules
and prints their total capacitance per um, by the distance from the probe's
edge to the nearest M7 supply strap and over all probes. Needs build/tech
(make tech) and openroad on PATH; the four runs go side by side.
"""

import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STEP = 16
RESIDUES = (0, 4, 8, 12)
LENGTH_UM = 8.0
WIDTH_UM = 0.032
UNITS = {"FF": 1.0, "PF": 1e3}


def fail(message):
    raise SystemExit(f"m7_probes: {message}")


def run(database, folder):
    jobs = []
    for residue in RESIDUES:
        prefix = folder / f"probes_{residue}"
        env = {"PROBE_DB": str(database), "PROBE_RESIDUE": str(residue), "PROBE_STEP": str(STEP),
               "PROBE_LEN": str(LENGTH_UM), "PROBE_OUT": str(prefix), "TECH_DIR": str(ROOT / "build" / "tech")}
        log = open(folder / f"probes_{residue}.log", "w")
        command = ["openroad", "-no_init", "-exit", str(Path(__file__).with_suffix(".tcl"))]
        jobs.append((prefix, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                                   env={**__import__("os").environ, **env})))
    prefixes = []
    for prefix, log, job in jobs:
        if job.wait(timeout=3600) != 0:
            fail(f"openroad failed, see {log.name}")
        log.close()
        prefixes.append(prefix)
    return prefixes


def load(prefix):
    probes = {}
    straps = []
    for line in Path(f"{prefix}.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "probe":
            probes[fields[1]] = (float(fields[2]), float(fields[3]), float(fields[4]))
        elif fields[0] == "strap":
            straps.append((float(fields[2]), float(fields[3])))
    if not probes or not straps:
        fail(f"{prefix}.txt lists no probe or no strap")
    names = {}
    caps = {}
    unit = None
    with open(f"{prefix}.spef") as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif re.match(r"^\*\d+$", fields[0]) and len(fields) == 2 and fields[1].startswith("probe_"):
                names[fields[0]] = fields[1]
            elif fields[0] == "*D_NET":
                name = names.get(fields[1], fields[1])
                if name in probes:
                    caps[name] = float(fields[2]) * unit
    missing = set(probes) - set(caps)
    if missing:
        fail(f"{len(missing)} probes of {prefix} are not in its parasitics file")
    rows = []
    for name, (x, y, length) in probes.items():
        distance = min(max(x0 - (x + WIDTH_UM / 2), (x - WIDTH_UM / 2) - x1) for x0, x1 in straps)
        rows.append((distance, caps[name] / length))
    return rows


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    database = Path(sys.argv[1])
    folder = Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    for prefix in run(database, folder):
        rows += load(prefix)
    print(f"{database}: {len(rows)} probe wires of {LENGTH_UM:.0f} um on M7")
    near = sorted({round(distance, 3) for distance, _ in rows if distance < 0.4})
    for distance in near:
        values = [value for d, value in rows if round(d, 3) == distance]
        print(f"  {distance:.3f} um from a strap  {len(values):5d} probes  {statistics.mean(values):.4f} fF/um")
    far = [value for d, value in rows if d >= 0.4]
    print(f"  0.4 um or more          {len(far):5d} probes  {statistics.mean(far):.4f} fF/um")
    for limit in (0.0, 0.16):
        values = [value for d, value in rows if d >= limit]
        print(f"  all at {limit:.2f} um or more  {len(values):5d} probes  mean {statistics.mean(values):.4f} fF/um"
              f"  standard deviation {statistics.pstdev(values):.4f}")


if __name__ == "__main__":
    main()
