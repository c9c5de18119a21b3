#!/usr/bin/env python3
"""RC correlation on the routed database: the global-route estimate against extraction, layer by layer."""

import argparse
import re
from pathlib import Path

import checklib
from checklib import CheckError

NAME = "check-rc"
HERE = Path(__file__).resolve().parent
# The ECO stage makes cells on the worst extracted paths faster, so on its
# database the two worst slacks belong to different paths. The routed
# database before the ECO is judged, and the final one only when it is missing.
DATABASES = ("7_route.odb", "8_final.odb")
CAP_LIMIT_PCT = 5.0
RES_LIMIT_PCT = 10.0
SLACK_LIMIT_PS = 20.0
DOMINANT_SHARE = 0.7
UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_spef(path):
    """Capacitance (fF) and resistance (ohm) of every net in a SPEF file."""
    if not path.exists():
        raise CheckError(f"no {path.name}")
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if cap_unit is None or res_unit is None:
                    raise CheckError(f"{path.name} gives no units before its nets")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = {"cap": float(fields[2]) * cap_unit, "pins": set(), "resistors": []}
                nets[name] = net
                section = None
            elif key == "*CONN":
                section = "conn"
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*END"):
                section = None
            elif section == "names" and re.match(r"^\*\d+$", key):
                names[key] = fields[1]
            elif section == "conn" and key in ("*I", "*P"):
                net["pins"].add(fields[1])
            elif key.startswith("*"):
                section = None if section == "names" else section
            elif section == "res":
                net["resistors"].append((fields[1], fields[2], float(fields[3]) * res_unit))
    if not nets:
        raise CheckError(f"no nets in {path.name}")
    return {name: (net["cap"], joining_resistance(net["pins"], net["resistors"])) for name, net in nets.items()}


def joining_resistance(pins, resistors):
    """Total resistance of the wire that joins a net's pins.

    The global-route estimate leaves a via stack beside most pins that ends
    in a node without a pin and carries no current. Such dead-end branches
    are dropped on both sides before the resistance is summed.
    """
    ends = {}
    for index, (first, second, _) in enumerate(resistors):
        ends.setdefault(first, set()).add(index)
        ends.setdefault(second, set()).add(index)
    dropped = set()
    loose = [node for node, members in ends.items() if len(members) == 1 and node not in pins]
    while loose:
        node = loose.pop()
        if len(ends[node]) != 1:
            continue
        index = ends[node].pop()
        dropped.add(index)
        first, second, _ = resistors[index]
        other = second if first == node else first
        ends[other].discard(index)
        if len(ends[other]) == 1 and other not in pins:
            loose.append(other)
    return sum(value for index, (_, _, value) in enumerate(resistors) if index not in dropped)


def dominant_layers(path):
    """Each net's dominant layer (70% of its wire or more), and every layer that carries wire."""
    layers = {}
    carried = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        lengths = dict(zip(fields[1::2], map(float, fields[2::2])))
        total = sum(lengths.values())
        if total <= 0:
            continue
        carried.update(layer for layer, length in lengths.items() if length > 0)
        layer = max(lengths, key=lengths.get)
        if lengths[layer] >= DOMINANT_SHARE * total:
            layers[fields[0].replace("\\", "")] = (layer, total)
    return layers, carried


def compare(folder, values):
    estimated = read_spef(folder / "estimated.spef")
    extracted = read_spef(folder / "extracted.spef")
    layers, carried = dominant_layers(folder / "net_layers.txt")
    totals = {}
    for name, (layer, length) in layers.items():
        if name not in estimated or name not in extracted:
            continue
        row = totals.setdefault(layer, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        row[1] += length
        for index in range(2):
            row[2 + 2 * index] += estimated[name][index]
            row[3 + 2 * index] += extracted[name][index]
    if not totals:
        raise CheckError("no net is in both parasitics files with a dominant layer")

    rows = []
    problems = []
    # Every layer that carries wire is judged, however few nets it carries
    unjudged = sorted(carried - set(totals))
    if unjudged:
        problems.append(f"{', '.join(unjudged)} {'carries' if len(unjudged) == 1 else 'carry'} wire but no net "
                        f"has {'it' if len(unjudged) == 1 else 'them'} as its dominant layer, so "
                        f"{'it' if len(unjudged) == 1 else 'they'} cannot be judged")
    for layer in sorted(totals, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        nets, length, est_c, ext_c, est_r, ext_r = totals[layer]
        for kind, estimate, extract, limit in (("capacitance_ff", est_c, ext_c, CAP_LIMIT_PCT),
                                                ("resistance_ohm", est_r, ext_r, RES_LIMIT_PCT)):
            error = 100.0 * (estimate - extract) / extract if extract else float("inf")
            if abs(error) <= limit:
                result = "pass"
            else:
                result = "fail"
                problems.append(f"{layer} {kind.split('_')[0]} {error:+.1f}%")
            rows.append((f"{layer}_{kind}", nets, f"{length:.1f}", f"{estimate:.2f}", f"{extract:.2f}",
                         f"{error:+.2f}", f"{limit:.0f}", result))

    est_slack = checklib.number(values, "slack_estimated_ps")
    ext_slack = checklib.number(values, "slack_extracted_ps")
    difference = est_slack - ext_slack
    result = "pass" if abs(difference) <= SLACK_LIMIT_PS else "fail"
    if result == "fail":
        problems.append(f"worst setup slack {est_slack:.1f} ps estimated against {ext_slack:.1f} ps extracted")
    rows.append(("worst_setup_slack_ps", "", "", f"{est_slack:.2f}", f"{ext_slack:.2f}",
                 f"{difference:+.2f}", f"{SLACK_LIMIT_PS:.0f}", result))
    return rows, problems


def write_record(path, database, rows):
    lines = [f"# generated by scripts/checks/check_rc.py (make check-rc) from {database}; do not edit",
             "item,nets,wire_um,estimated,extracted,error,limit,result"]
    lines += [",".join(str(field) for field in row) for row in rows]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def synthetic(folder, cap_scale, res_scale=1.0, few_cap_scale=None, stray=False):
    """Made-up parasitics: 30 M3 nets and 3 M2 nets whose estimate has the given
    capacitance and joining resistance against extraction (the M2 nets' capacitance
    few_cap_scale where given), and with stray, one more net whose M4 wire is no
    net's dominant layer."""
    folder.mkdir(parents=True, exist_ok=True)
    nets = [(f"net_{index}", f"M3 {10.0 + index:.1f} M2 0.5", 10 + index, cap_scale) for index in range(30)]
    nets += [(f"few_{index}", f"M2 {12.0 + index:.1f} M3 0.3", 12 + index,
              cap_scale if few_cap_scale is None else few_cap_scale) for index in range(3)]
    if stray:
        nets.append(("stray", "M3 5.0 M4 4.0", 9, cap_scale))
    layers = []
    spefs = {"estimated": [], "extracted": []}
    for index, (name, wires, length, scale) in enumerate(nets):
        layers.append(f"{name} {wires}")
        for kind, cap_factor, res_factor in (("estimated", scale, res_scale), ("extracted", 1.0, 1.0)):
            cap = 0.2 * length * cap_factor
            wire = 0.03 * length * res_factor
            resistors = [f"u{index}a:Y {name}:1 0.02", f"{name}:1 {name}:2 {wire - 0.02:.5f}", f"{name}:2 u{index}b:A 0.01"]
            # a quarter of the resistance again in dead-end stacks of two vias, as the estimate has
            if kind == "estimated":
                stub = wire / 16
                resistors += [f"{name}:1 {name}:3 {stub:.5f}", f"{name}:3 {name}:4 {stub:.5f}",
                              f"{name}:2 {name}:5 {stub:.5f}", f"{name}:5 {name}:6 {stub:.5f}"]
            body = "\n".join(f"{number} {resistor}" for number, resistor in enumerate(resistors, 1))
            spefs[kind].append(f"*D_NET {name} {cap:.5f}\n*CONN\n*I u{index}a:Y O *D INVx1\n*I u{index}b:A I *D INVx1\n"
                               f"*CAP\n1 {name}:1 {cap:.5f}\n*RES\n{body}\n*END\n")
    (folder / "net_layers.txt").write_text("\n".join(layers) + "\n")
    for kind, texts in spefs.items():
        (folder / f"{kind}.spef").write_text("*SPEF \"ieee 1481-1999\"\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n\n"
                                             + "\n".join(texts))
    return {"slack_estimated_ps": "-12.0", "slack_extracted_ps": "-20.0"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="routed database (default: the routed one, else the final)")
    parser.add_argument("--sdc", default=str(checklib.ROOT / "constraints" / "fsync_func.sdc"))
    parser.add_argument("--record", help="correlation record (default: runs/rc_correlation.csv for the flow's database)")
    parser.add_argument("--self-test", action="store_true",
                        help="judge made-up parasitics, 2%% apart with dead-end vias, which must pass, "
                             "and 8%% apart in capacitance, 15%% in resistance, three nets of one layer 15%% "
                             "apart, or wire on no net's dominant layer, which must fail")
    args = parser.parse_args()
    folder = checklib.scratch("rc_bad" if args.self_test else "rc")

    if args.self_test:
        _, good = compare(folder / "good", synthetic(folder / "good", 1.02, 1.02))
        _, bad_cap = compare(folder / "bad_cap", synthetic(folder / "bad_cap", 1.08))
        _, bad_res = compare(folder / "bad_res", synthetic(folder / "bad_res", 1.0, 1.15))
        _, bad_few = compare(folder / "bad_few", synthetic(folder / "bad_few", 1.0, few_cap_scale=1.15))
        _, bad_stray = compare(folder / "bad_stray", synthetic(folder / "bad_stray", 1.0, stray=True))
        ok = not good and bool(bad_cap) and bool(bad_res) and bool(bad_few) and bool(bad_stray)
        cases = [("made-up parasitics 2% apart", good), ("8% apart in capacitance", bad_cap),
                 ("15% apart in resistance", bad_res), ("three M2 nets 15% apart in capacitance", bad_few),
                 ("M4 wire on no net's dominant layer", bad_stray)]
        checklib.finish(NAME + " self-test", ok, ", ".join(
            f"{label} {'failed' if problems else 'passed'} ({'; '.join(problems) or 'no problem found'})"
            for label, problems in cases))

    database = Path(args.db) if args.db else checklib.latest(*DATABASES)
    if database is None or not database.exists():
        checklib.fail(NAME, "no routed database (7_route.odb or 8_final.odb) yet")

    try:
        tech = checklib.ROOT / "build" / "tech"
        for name in ("rc.tcl", "via_rc.tcl"):
            if not (tech / name).exists():
                raise CheckError(f"no build/tech/{name}, run make tech")
        env = {"CHECK_DB": str(database), "CHECK_SDC": args.sdc, "CHECK_RC": str(tech / "rc.tcl"),
               "CHECK_VIA_RC": str(tech / "via_rc.tcl"), "CHECK_FOLDER": str(folder), "TECH_DIR": str(tech),
               "FLOW_DIR": str(checklib.ROOT / "flow")}
        output = checklib.openroad(HERE / "rc_correlation.tcl", folder / "rc.log", timeout=3600, env=env)
        rows, problems = compare(folder, checklib.results(output))
    except CheckError as error:
        checklib.fail(NAME, f"{database.name}: could not run: {error}")

    summary = ", ".join(f"{row[0].replace('_capacitance_ff', ' C').replace('_resistance_ohm', ' R')} {row[5]}% "
                        f"({row[1]} nets)" if "capacitance" in row[0] else
                        f"{row[0].replace('_resistance_ohm', ' R')} {row[5]}%"
                        for row in rows if row[0] != "worst_setup_slack_ps")
    slack = rows[-1]
    text = (f"{database.name}: every layer that carries wire judged: {summary}; "
            f"worst setup slack {slack[3]} ps estimated, {slack[4]} ps extracted")

    record = Path(args.record) if args.record else None
    if record is None and args.db is None:
        record = checklib.ROOT / "runs" / "rc_correlation.csv"
    if record:
        write_record(record, database.relative_to(checklib.ROOT) if database.is_relative_to(checklib.ROOT)
                     else database, rows)
        text += f", record {record.name}"
    checklib.finish(NAME, not problems, text + ("" if not problems else " -- " + "; ".join(problems)))


if __name__ == "__main__":
    checklib.guard(NAME, main)
