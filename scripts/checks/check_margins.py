#!/usr/bin/env python3
"""Setup slack lost from each flow stage to the next, against that stage's written margin."""

import argparse
import json
import re
import tempfile
from pathlib import Path

import checklib
from checklib import CheckError

NAME = "check-margins"

# Stage, its summary in build/fsync/reports and the setting that holds its margin in ps.
# The last step is from the flow's own extracted timing to the sign-off run.
STAGES = [
    ("place", "place_summary.txt", "place_setup_margin"),
    ("cts", "cts_summary.txt", "cts_setup_margin"),
    ("route", "global_route_summary.txt", "route_setup_margin"),
    ("final", "final_summary.txt", "final_setup_margin"),
]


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


def judge(reports, settings, signoff_report):
    margins = {}
    missing = [setting for _, _, setting in STAGES if setting not in settings]
    if missing:
        found = []
        for stage, summary, _ in STAGES:
            try:
                found.append(f"{stage} {stage_wns(reports / summary):.1f}")
            except CheckError:
                found.append(f"{stage} none")
        raise CheckError(f"no written setup margin for {', '.join(missing)} in the flow settings "
                         f"(setup WNS so far in ps: {', '.join(found)})")
    for stage, _, setting in STAGES:
        try:
            margins[stage] = float(settings[setting])
        except ValueError:
            raise CheckError(f"{setting} is not a number: {settings[setting]}")

    slacks = [(stage, stage_wns(reports / summary), reports / summary) for stage, summary, _ in STAGES]
    slacks.append(("signoff", signoff_wns(signoff_report), signoff_report))

    # Every figure must come from one run, so each file is younger than the one before it
    for (stage, _, path), (next_stage, _, next_path) in zip(slacks, slacks[1:]):
        if next_path.stat().st_mtime < path.stat().st_mtime:
            raise CheckError(f"{next_path.name} is older than {path.name}, so they are not from one run")

    problems = []
    steps = []
    for (stage, slack, _), (next_stage, next_slack, _) in zip(slacks, slacks[1:]):
        lost = slack - next_slack
        steps.append(f"{stage}->{next_stage} {lost:+.1f}/{margins[stage]:.0f}")
        if lost > margins[stage]:
            problems.append(f"{stage} to {next_stage} loses {lost:.1f} ps against a margin of {margins[stage]:.0f} ps")
    text = "slack lost/margin in ps: " + ", ".join(steps)
    return problems, text


def synthetic(folder, losses):
    """Reports, settings and a sign-off report whose steps lose the given ps, margins 20 ps each."""
    folder.mkdir(parents=True, exist_ok=True)
    settings = {setting: "20" for _, _, setting in STAGES}
    slack = 50.0
    for (stage, summary, _), lost in zip(STAGES, [0.0] + losses[:-1]):
        slack -= lost
        (folder / summary).write_text(f"setup_wns_slow {slack:10.1f} ps\n")
    slack -= losses[-1]
    report = folder / "report.json"
    report.write_text(json.dumps({"verdict": "FAIL", "figures": {"setup_slack_func_SS_ns": slack / 1000}}))
    return settings, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default=str(checklib.BUILD / "reports"))
    parser.add_argument("--signoff-report", default=str(checklib.ROOT / "build/signoff/fsync/report.json"))
    parser.add_argument("--self-test", action="store_true",
                        help="judge made-up reports whose clock-tree step loses 35 ps against 20")
    args = parser.parse_args()

    if args.self_test:
        with tempfile.TemporaryDirectory(dir=checklib.scratch("margins")) as temporary:
            settings, report = synthetic(Path(temporary) / "good", [5.0, 10.0, 15.0, 20.0])
            good, good_text = judge(Path(temporary) / "good", settings, report)
            settings, report = synthetic(Path(temporary) / "bad", [5.0, 35.0, 15.0, 20.0])
            bad, bad_text = judge(Path(temporary) / "bad", settings, report)
        ok = not good and bool(bad)
        checklib.finish(NAME + " self-test", ok,
                        f"made-up run within its margins {'passed' if not good else 'failed'} ({good_text}); "
                        f"with a 35 ps loss after the clock tree {'failed' if bad else 'passed'} "
                        f"({'; '.join(bad) or bad_text})")

    try:
        problems, text = judge(Path(args.reports), checklib.flow_settings(), Path(args.signoff_report))
    except CheckError as error:
        checklib.fail(NAME, f"could not run: {error}")
    checklib.finish(NAME, not problems, text + ("" if not problems else " -- " + "; ".join(problems)))


if __name__ == "__main__":
    checklib.guard(NAME, main)
