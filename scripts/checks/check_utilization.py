#!/usr/bin/env python3
"""Utilization (cells, taps and macros over the core, fill and decap left out) at the floorplan and at the end."""

import argparse
from pathlib import Path

import checklib
from checklib import CheckError

NAME = "check-utilization"
TARGET_PCT = 48.0
TOLERANCE_PCT = 1.0


def utilization(values):
    used = sum(checklib.number(values, f"{kind}_area_um2") for kind in ("cell", "tap", "macro"))
    core = checklib.number(values, "core_area_um2")
    if core <= 0:
        raise CheckError("the core has no area")
    return 100.0 * used / core


def sized_cell_area(report):
    path = Path(report)
    if not path.exists():
        raise CheckError(f"no {path.name}")
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "cell_area_um2":
            return float(fields[1])
    raise CheckError(f"no cell_area_um2 in {path.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-db", default=str(checklib.BUILD / "3_floorplan.odb"))
    parser.add_argument("--final-db", default=str(checklib.BUILD / "8_final.odb"))
    parser.add_argument("--floorplan-report", default=str(checklib.BUILD / "reports" / "floorplan.txt"))
    parser.add_argument("--self-test", action="store_true",
                        help="judge a copy of the floorplan with half of the buffer macros removed")
    args = parser.parse_args()
    folder = checklib.scratch("utilization")

    floorplan_db = Path(args.floorplan_db)
    if args.self_test:
        floorplan_db = without_macros(floorplan_db, folder)

    try:
        values = checklib.db_figures(floorplan_db, folder)
        at_floorplan = utilization(values)
        sized_on = sized_cell_area(args.floorplan_report)
    except CheckError as error:
        checklib.fail(NAME + (" self-test" if args.self_test else ""), f"floorplan: {error}")
    floorplan_ok = abs(at_floorplan - TARGET_PCT) <= TOLERANCE_PCT
    text = f"floorplan {at_floorplan:.2f}% (target {TARGET_PCT:.0f} +/- {TOLERANCE_PCT:.0f})"

    # The outline must have been sized on the cells that the database holds
    cell_area = checklib.number(values, "cell_area_um2")
    if abs(cell_area - sized_on) > 0.005 * sized_on:
        floorplan_ok = False
        text += f", but sized on {sized_on:.0f} um2 of cells where the database holds {cell_area:.0f}"

    if args.self_test:
        checklib.finish(NAME + " self-test", not floorplan_ok,
                        f"floorplan without eight of its macros {'failed' if not floorplan_ok else 'passed'}: {text}")

    final_db = Path(args.final_db)
    try:
        at_final = utilization(checklib.db_figures(final_db, folder))
        text += f", final {at_final:.2f}% ({final_db.name})"
        final_ok = True
    except CheckError as error:
        text += f", final not read: {error}"
        final_ok = False
    checklib.finish(NAME, floorplan_ok and final_ok, text)


def without_macros(database, folder):
    """A copy of the database with eight macros fewer, as if the outline had been sized without them."""
    try:
        return checklib.damaged_copy(database, folder, "floorplan_bad", """
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $removed < 8} {
    odb::dbInst_destroy $inst
    incr removed
  }
}""")
    except CheckError as error:
        checklib.fail(NAME + " self-test", f"can't make the damaged copy: {error}")


if __name__ == "__main__":
    checklib.guard(NAME, main)
