#!/usr/bin/env python3
"""Setup slack lost from each flow stage's result to the next stage's first timing, against that stage's margin."""

import argparse
import json
import os
import re
import tempfile
from pathlib import Path

import checklib
from checklib import CheckError

NAME = "check-margins"
SIGNOFF = "signoff"

# Stage, the summary of its result, the summary of the next stage before it
# repairs anything, and the setting that holds the stage's margin in ps.
# The ECO's result is read again after the final stage applies its swaps
# and extracts, and the final stage's result is compared with the sign-off run.
STEPS = [
    ("place", "place_summary.txt", "cts_start_summary.txt", "place_setup_margin"),
    ("cts", "cts_summary.txt", "global_route_start_summary.txt", "cts_setup_margin"),
    ("route", "global_route_summary.txt", "eco_start_summary.txt", "route_setup_margin"),
    ("eco", "eco_summary.txt", "final_summary.txt", "eco_setup_margin"),
    ("final", "final_summary.txt", SIGNOFF, "final_setup_margin"),
]

# Every report in the order the flow writes it
ORDER = ["place_summary.txt", "cts_start_summary.txt", "cts_summary.txt", "global_route_start_summary.txt",
         "global_route_summary.txt", "eco_start_summary.txt", "eco_summary.txt", "final_summary.txt", SIGNOFF]


def stage_wns(path):
    if not path.exists():
        raise CheckError(f"no {path.name}")
    for line in path.read_text().splitlines():
        match = re.match(r"^setup_wns_slow\s+(-?[\d.]+)\s+ps\s*$", line)
        if match:
            return float(match.group(1))
    raise CheckError(f"no setup_wns_slow line in {path.name}")


def signoff_wns(path):
    """Worst setup slack of the functional mode in a whole sign-off run, in ps."""
    if not path.exists():
        raise CheckError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    slacks = [value for key, value in figures.items() if re.match(r"^setup_slack_func_\w+_ns$", key)]
    if not slacks and "setup_slack_ns" in figures:
        slacks = [figures["setup_slack_ns"]]
    if not slacks:
        raise CheckError(f"no setup slack in {path.name} (verdict {report.get('verdict')}, a whole run is needed)")
    return 1000.0 * min(float(value) for value in slacks)


def report_path(reports, signoff_report, name):
    return signoff_report if name == SIGNOFF else reports / name


def read_wns(reports, signoff_report, name):
    path = report_path(reports, signoff_report, name)
    return signoff_wns(path) if name == SIGNOFF else stage_wns(path)


def label(name):
    return name.replace("_summary.txt", "")


def judge(reports, settings, signoff_report):
    missing = [setting for *_, setting in STEPS if setting not in settings]
    if missing:
        raise CheckError(f"no written setup margin for {', '.join(missing)} in the flow settings")
    margins = {}
    for stage, *_, setting in STEPS:
        try:
            margins[stage] = float(settings[setting])
        except ValueError:
            raise CheckError(f"{setting} is not a number: {settings[setting]}")

    problems = []
    steps = []
    for stage, result, start, _ in STEPS:
        try:
            lost = read_wns(reports, signoff_report, result) - read_wns(reports, signoff_report, start)
        except CheckError as error:
            steps.append(f"{label(result)}->{label(start)} none/{margins[stage]:.0f}")
            problems.append(f"{stage}: {error}")
            continue
        steps.append(f"{label(result)}->{label(start)} {lost:+.1f}/{margins[stage]:.0f}")
        if lost > margins[stage]:
            problems.append(f"{label(result)} to {label(start)} loses {lost:.1f} ps against a margin of "
                            f"{margins[stage]:.0f} ps")

    # Every figure must come from one run, so no report is older than one the flow writes before it
    present = [report_path(reports, signoff_report, name) for name in ORDER]
    present = [path for path in present if path.exists()]
    for earlier, later in zip(present, present[1:]):
        if later.stat().st_mtime < earlier.stat().st_mtime:
            problems.append(f"{later.name} is older than {earlier.name}, so they are not from one run")

    return problems, "slack lost/margin in ps: " + ", ".join(steps)


def synthetic(folder, losses, leave_out=(), stale=None):
    """Reports and a sign-off report whose five steps lose the given ps, margins 20 ps each.

    Each stage's repair brings the slack back to 30 ps. Files are dated in
    the flow's order, except that stale is dated a day early.
    """
    folder.mkdir(parents=True, exist_ok=True)
    settings = {setting: "20" for *_, setting in STEPS}
    slacks = {}
    for (stage, result, start, _), lost in zip(STEPS, losses):
        slacks.setdefault(result, 30.0)
        slacks[start] = slacks[result] - lost
    report = folder / "report.json"
    for index, name in enumerate(ORDER):
        if name in leave_out:
            continue
        path = report if name == SIGNOFF else folder / name
        if name == SIGNOFF:
            path.write_text(json.dumps({"verdict": "FAIL", "figures": {"setup_slack_func_SS_ns": slacks[name] / 1000}}))
        else:
            path.write_text(f"setup_wns_slow {slacks[name]:10.1f} ps\n")
        date = 1.0e9 + 60 * index - (86400 if name == stale else 0)
        os.utime(path, (date, date))
    return settings, report


def self_test():
    cases = [
        ("within its margins", [5.0, 10.0, 5.0, 5.0, 10.0], (), None),
        ("with 62 ps lost from global route to the ECO's extraction", [5.0, 10.0, 62.0, 5.0, 10.0], (), None),
        ("without cts_start_summary.txt", [5.0, 10.0, 5.0, 5.0, 10.0], ("cts_start_summary.txt",), None),
        ("with an old global_route_start_summary.txt", [5.0, 10.0, 5.0, 5.0, 10.0], (),
         "global_route_start_summary.txt"),
    ]
    verdicts = []
    with tempfile.TemporaryDirectory(dir=checklib.scratch("margins")) as temporary:
        for index, (title, losses, leave_out, stale) in enumerate(cases):
            folder = Path(temporary) / f"case_{index}"
            settings, report = synthetic(folder, losses, leave_out, stale)
            problems, text = judge(folder, settings, report)
            verdicts.append((title, problems, text))
    good = not verdicts[0][1]
    bad = all(problems for _, problems, _ in verdicts[1:])
    lines = [f"made-up run {title} {'failed' if problems else 'passed'} ({'; '.join(problems) or text})"
             for title, problems, text in verdicts]
    checklib.finish(NAME + " self-test", good and bad, "; ".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default=str(checklib.BUILD / "reports"))
    parser.add_argument("--signoff-report", default=str(checklib.ROOT / "build/signoff/fsync/report.json"))
    parser.add_argument("--self-test", action="store_true",
                        help="judge made-up reports: one within its margins, which must pass, and one each with "
                             "a loss over its margin, a missing report and an old report, which must fail")
    args = parser.parse_args()

    if args.self_test:
        self_test()

    try:
        problems, text = judge(Path(args.reports), checklib.flow_settings(), Path(args.signoff_report))
    except CheckError as error:
        checklib.fail(NAME, f"could not run: {error}")
    checklib.finish(NAME, not problems, text + ("" if not problems else " -- " + "; ".join(problems)))


if __name__ == "__main__":
    checklib.guard(NAME, main)
