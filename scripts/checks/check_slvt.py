#!/usr/bin/env python3
"""SLVT share of the cells, tap, fill and decap cells and macros not counted."""

import argparse
from pathlib import Path

import checklib
from checklib import CheckError

NAME = "check-slvt"
LIMIT_PCT = 25.0
DATABASES = ("8_final.odb", "7_route.odb", "6_cts.odb", "5_place.odb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="database to check (default: the final one, else the latest placed)")
    parser.add_argument("--self-test", action="store_true",
                        help="judge a copy with every third cell swapped to SLVT")
    args = parser.parse_args()
    folder = checklib.scratch("slvt")

    database = Path(args.db) if args.db else checklib.latest(*DATABASES)
    if database is None:
        checklib.fail(NAME, "no placed or final database in build/fsync")
    if args.self_test:
        database = with_slvt(database, folder)

    share = None
    try:
        values = checklib.db_figures(database, folder)
        cells = checklib.number(values, "cell_count")
        slvt = checklib.number(values, "slvt_count")
        if cells <= 0:
            raise CheckError("no cells")
        share = 100.0 * slvt / cells
        passed = share <= LIMIT_PCT
        lvt = checklib.number(values, "lvt_count")
        rvt = checklib.number(values, "rvt_count")
        text = (f"{database.name}: {share:.1f}% SLVT ({slvt:.0f} of {cells:.0f} cells, limit {LIMIT_PCT:.0f}%; "
                f"LVT {lvt:.0f}, RVT {rvt:.0f})")
    except CheckError as error:
        passed, text = False, f"{database.name}: {error}"

    if args.self_test:
        caught = share is not None and share > LIMIT_PCT
        checklib.finish(NAME + " self-test", caught,
                        f"copy with a third of its cells SLVT {'failed' if caught else 'was not caught'}: {text}")
    checklib.finish(NAME, passed, text)


def with_slvt(database, folder):
    """A copy in which every third cell with an SLVT twin takes it."""
    try:
        return checklib.damaged_copy(database, folder, "slvt_bad", """
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} continue
  set twin [$db findMaster ${base}SL]
  if {$twin ne "NULL" && [incr index] % 3 == 0} {
    $inst swapMaster $twin
  }
}""")
    except CheckError as error:
        checklib.fail(NAME + " self-test", f"can't make the damaged copy: {error}")


if __name__ == "__main__":
    checklib.guard(NAME, main)
