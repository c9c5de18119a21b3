#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, from the sign-off run's
timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt), into one file.

    worst_paths.py SIGNOFF_TIMING_DIR OUT
"""

import re
import sys
from pathlib import Path


def worst(report):
    blocks = re.split(r"\n(?=Startpoint: )", report.read_text())
    best = None
    for block in blocks:
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            continue
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, block.strip())
    if best is None:
        raise SystemExit(f"worst_paths: no slack line in {report}")
    return best


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    root = Path(sys.argv[1])
    parts = []
    for mode in sorted(path.name for path in root.iterdir() if path.is_dir()):
        for corner in sorted(path.name for path in (root / mode).iterdir() if path.is_dir()):
            for kind in ("setup", "hold"):
                report = root / mode / corner / f"{kind}.rpt"
                if not report.exists():
                    raise SystemExit(f"worst_paths: missing {report}")
                slack, block = worst(report)
                parts.append(f"==== {kind}, mode {mode}, corner {corner}: worst slack {slack * 1000:+.1f} ps\n\n{block}\n")
    Path(sys.argv[2]).write_text("\n".join(parts))


if __name__ == "__main__":
    main()
