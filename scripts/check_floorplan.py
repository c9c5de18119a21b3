#!/usr/bin/env python3
"""Hold a placed fsync database to the floorplan and scan targets.

Run inside OpenROAD: openroad -exit -no_init -python scripts/check_floorplan.py -- DB [--damage KIND]
"""

import argparse
import re
import sys
from pathlib import Path

import odb

MACRO = "fakeram7_256x32"
UTILIZATION = 0.48
ASPECT = 1.5
BAND_WIDTH_MAX = 4.1
SIGNAL_TOP = "M7"
SCAN_CHAINS = 16
KEEP_OUT = 0.99
CTRL_CHAIN = 15

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(path))
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: can't read {path}")
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def lane_bank(name):
    match = re.search(r"lane\D*?(\d+).*bank\D*?(\d+)", name)
    if match:
        return int(match.group(1)), int(match.group(2))
    numbers = re.findall(r"\d+", name)
    return int(numbers[-2]), int(numbers[-1])


def damage(block, kind):
    """Break the database in memory, to show that the check can fail."""
    if kind == "macro":
        inst = next(i for i in block.getInsts() if i.getMaster().getName() == MACRO)
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y + block.getDbUnitsPerMicron() * 5)
        inst.setPlacementStatus("FIRM")
    elif kind == "band":
        tech_layer = block.getDataBase().getTech().findLayer("M7")
        bands = [o for o in block.getObstructions() if o.getBBox().getTechLayer() == tech_layer]
        odb.dbObstruction_destroy(bands[len(bands) // 2])
    elif kind == "scan":
        inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
        inst.findITerm("SE").disconnect()
    elif kind == "die":
        die = block.getDieArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + block.getDbUnitsPerMicron() * 10, die.yMax()))
    else:
        sys.exit(f"check_floorplan: unknown damage {kind}")


def check_outline(block, floorplan_block):
    core = block.getCoreArea()
    width, height = um(block, core.dx()), um(block, core.dy())
    check(abs(width / height - ASPECT) < 0.03, f"core aspect {width / height:.3f}, expected {ASPECT}")
    # The die is the block's outline in its LEF abstract, so it keeps the
    # plan's 3:2 as well.
    die = block.getDieArea()
    die_width, die_height = um(block, die.dx()), um(block, die.dy())
    check(abs(die_width / die_height - ASPECT) < 0.005, f"die aspect {die_width / die_height:.4f}, expected {ASPECT}")
    notes.append(f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2)")
    used = 0.0
    for inst in floorplan_block.getInsts():
        used += area_um2(floorplan_block, inst.getMaster())
    utilization = used / (width * height)
    check(abs(utilization - UTILIZATION) < 0.02,
          f"utilization at the floorplan {utilization:.3f}, expected {UTILIZATION} within 0.02")
    notes.append(f"core {width:.3f} x {height:.3f} um, utilization at floorplan {100 * utilization:.1f}%")
    placed = sum(area_um2(block, i.getMaster()) for i in block.getInsts()
                 if not i.getMaster().getName().startswith(("FILLER", "DECAP")))
    notes.append(f"utilization as placed {100 * placed / (width * height):.1f}%")


def check_macros(block):
    core = block.getCoreArea()
    macros = [i for i in block.getInsts() if i.getMaster().getName() == MACRO]
    if not check(len(macros) == 16, f"{len(macros)} {MACRO} instances, expected 16"):
        return
    slots = {}
    for inst in macros:
        lane, bank = lane_bank(inst.getName())
        slots[(lane, bank)] = inst
        box = inst.getBBox()
        name = inst.getName()
        check(inst.isFixed(), f"{name} is not fixed")
        check(box.xMin() >= core.xMin() + 0.4 * core.dx(), f"{name} lies outside the east part of the core")
        if lane == 0:
            check(box.yMax() == core.yMax(), f"{name} (lane 0) is not flush with the north core edge")
        else:
            check(box.yMin() == core.yMin(), f"{name} (lane 1) is not flush with the south core edge")
        expected = "MY" if bank % 2 == 0 else "R0"
        check(inst.getOrient() == expected, f"{name} is {inst.getOrient()}, expected {expected}")
    check(len(slots) == 16, "lane and bank numbers repeat")
    for lane in (0, 1):
        for pair in range(4):
            even, odd = slots.get((lane, 2 * pair)), slots.get((lane, 2 * pair + 1))
            if not (even and odd):
                continue
            channel = um(block, odd.getBBox().xMin() - even.getBBox().xMax())
            check(channel >= 5.0, f"lane {lane} pair {pair}: pin channel {channel:.2f} um")
            neighbour = slots.get((lane, 2 * pair + 2))
            if neighbour:
                check(neighbour.getBBox().xMin() == odd.getBBox().xMax(),
                      f"lane {lane}: pairs {pair} and {pair + 1} do not abut, which leaves a row sliver")
    # keep-outs: no row, and so no legal cell, within the halo of a macro
    halo = block.getDbUnitsPerMicron() * KEEP_OUT
    boxes = [m.getBBox() for m in macros]
    intruders = 0
    for row in block.getRows():
        box = row.getBBox()
        for macro in boxes:
            if (box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax()
                    and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax()):
                intruders += 1
                break
    check(intruders == 0, f"{intruders} rows reach into the {KEEP_OUT} um macro keep-out")


def pin_side(block, bterm):
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if box.xMin() <= die.xMin():
                return "west", layer, box
            if box.xMax() >= die.xMax():
                return "east", layer, box
            if box.yMax() >= die.yMax():
                return "north", layer, box
            if box.yMin() <= die.yMin():
                return "south", layer, box
    return None, None, None


def check_pins(block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    rules = [
        (r"in_", "west"),
        (r"out_", "east"),
        (r"(clk|rst_n)$", "north"),
        (r"(ctrl_clk|ctrl_rst_n|cmd_|rsp_|scan_)", "south"),
    ]
    macro_boxes = [i.getBBox() for i in block.getInsts() if i.getMaster().getName() == MACRO]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            side, layer, _ = pin_side(block, bterm)
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    check(box.getTechLayer().getName() == "M9", f"supply pin {name} on {box.getTechLayer().getName()}")
            continue
        wanted = next((s for pattern, s in rules if re.match(pattern, name)), None)
        if not check(wanted is not None, f"port {name} belongs to no interface"):
            continue
        side, layer, box = pin_side(block, bterm)
        if not check(side == wanted, f"pin {name} on the {side} edge, expected {wanted}"):
            continue
        check(layer == ("M4" if side in ("west", "east") else "M5"), f"pin {name} on {layer}")
        centre_x = (box.xMin() + box.xMax()) / 2
        centre_y = (box.yMin() + box.yMax()) / 2
        if side == "north":
            check(abs(centre_x - middle) <= um_to(block, 6), f"pin {name} is not at the middle of the north edge")
        if side == "south":
            check(centre_x <= middle, f"pin {name} is not in the west half of the south edge")
        if side == "east":
            check(all(not (m.yMin() <= centre_y <= m.yMax()) for m in macro_boxes),
                  f"pin {name} faces a macro on the east edge")


def um_to(block, value):
    return value * block.getDbUnitsPerMicron()


def trace_back(net, from_port=False):
    """The flop (or input port) that drives net, through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        if not from_port:
            for bterm in net.getBTerms():
                return bterm
        from_port = False
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return None
        master = driver.getMaster().getName()
        if master.startswith("SDFH"):
            return driver
        if re.match(r"(BUF|INV|HB|CKINV)", master):
            net = driver.findITerm("A").getNet()
            continue
        return None
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((i.getInst() for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def on_scan_enable(block, net):
    """True when the net is the scan_en port's own net or is buffered from it."""
    port = block.findBTerm("scan_en")
    port_net = port.getNet() if port is not None else None
    for _ in range(64):
        if net is None or port_net is None:
            return False
        if net.getName() == port_net.getName():
            return True
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def check_scan(block):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    plain = [i for i in block.getInsts() if re.match(r"DFF(HQN|HQ|LQN|LQ)", i.getMaster().getName())]
    check(len(flops) > 0, "no scan flops")
    check(not plain, f"{len(plain)} flops are not scan flops, e.g. {plain[0].getName() if plain else ''}")
    for inst in flops:
        if not check(on_scan_enable(block, inst.findITerm("SE").getNet()), f"{inst.getName()}/SE is not on scan_en"):
            break
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            check(on_scan_enable(block, inst.findITerm("SE").getNet()), f"clock gate {inst.getName()} SE is not on scan_en")
    seen = set()
    lengths = {}
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_out[{chain}]")
        if not check(port is not None and port.getNet() is not None, f"scan_out[{chain}] is missing or open"):
            continue
        node = trace_back(port.getNet(), from_port=True)
        members = []
        while isinstance(node, odb.dbInst) and node.getName() not in seen and len(members) <= len(flops):
            seen.add(node.getName())
            members.append(node)
            node = trace_back(node.findITerm("SI").getNet())
        if not check(isinstance(node, odb.dbBTerm) and node.getName() == f"scan_in[{chain}]",
                     f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]"):
            continue
        domains = {clock_port(i) for i in members}
        expected = "ctrl_clk" if chain == CTRL_CHAIN else "clk"
        check(domains == {expected}, f"chain {chain} mixes or misses domains: {sorted(map(str, domains))}")
        check("sync" not in members[0].getName(), f"chain {chain} ends on synchronizer {members[0].getName()}")
        lengths[chain] = len(members)
    check(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are on no chain")
    core = [n for c, n in lengths.items() if c != CTRL_CHAIN]
    if core:
        check(max(core) - min(core) <= 1, f"clk chains are unbalanced: {min(core)} to {max(core)} flops")
    notes.append(f"{len(flops)} scan flops in chains of {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)}")


def check_layers(block, tech_dir):
    text = (tech_dir / "route_layers.tcl").read_text()
    match = re.search(r"set_routing_layers -signal (\w+)-(\w+) -clock (\w+)-(\w+)", text)
    if check(match is not None, "no set_routing_layers in route_layers.tcl"):
        check(match.group(2) == SIGNAL_TOP and match.group(4) == SIGNAL_TOP,
              f"signals and clocks must stop at {SIGNAL_TOP}: {match.group(0)}")
    tech = block.getDataBase().getTech()
    m7 = tech.findLayer("M7")
    die = block.getDieArea()
    bands = sorted((o.getBBox().xMin(), o.getBBox().xMax(), o.getBBox().yMin(), o.getBBox().yMax())
                   for o in block.getObstructions() if o.getBBox().getTechLayer() == m7)
    if check(len(bands) >= 3, f"{len(bands)} M7 reservation bands"):
        widths = [um(block, b[1] - b[0]) for b in bands]
        pitches = [um(block, b2[0] - b1[0]) for b1, b2 in zip(bands, bands[1:])]
        check(max(widths) <= BAND_WIDTH_MAX, f"M7 band {max(widths):.3f} um wide")
        check(all(abs(p - 3 * w) < 0.01 for p, w in zip(pitches, widths)), "M7 band pitch is not three band widths")
        check(all(b[2] <= die.yMin() and b[3] >= die.yMax() for b in bands), "an M7 band does not span the die")
        share = sum(widths) / um(block, die.dx())
        check(abs(share - 1 / 3) < 0.02, f"M7 bands cover {100 * share:.1f}% of the width")
        period = 3 * max(widths)
        check(um(block, bands[0][0] - die.xMin()) < period and um(block, die.xMax() - bands[-1][1]) < period,
              "the M7 bands do not reach across the die")
        notes.append(f"{len(bands)} M7 bands of {widths[0]:.3f} um, {100 * share:.1f}% of the width")
    # signal wires above M7, if routed
    top = tech.findLayer(SIGNAL_TOP).getRoutingLevel()
    high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high += 1
                break
    check(high == 0, f"{high} signal nets route above {SIGNAL_TOP}")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND") and net.getSWires():
            failures.append(f"signal net {net.getName()} has special wires")


def main():
    arguments = [a for a in sys.argv[1:] if a != "--"]
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--damage", choices=["macro", "band", "scan", "die"])
    parser.add_argument("--tech", default="build/tech")
    args = parser.parse_args(arguments)

    path = Path(args.db)
    floorplan_path = path.parent / "3_floorplan.odb"
    for needed in (path, floorplan_path, Path(args.tech) / "route_layers.tcl"):
        if not needed.is_file():
            sys.exit(f"check_floorplan: FAIL, missing {needed}")
    block = load(path)
    if args.damage:
        damage(block, args.damage)
        notes.append(f"damaged on purpose: {args.damage}")
    check_outline(block, load(floorplan_path))
    check_macros(block)
    check_pins(block)
    check_scan(block)
    check_layers(block, Path(args.tech))

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        print(f"check_floorplan: FAIL ({len(failures)} problems) on {path}")
        sys.exit(1)
    print(f"check_floorplan: PASS on {path}")


if __name__ == "__main__":
    main()
