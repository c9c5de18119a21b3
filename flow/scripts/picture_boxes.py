"""Write the boxes of a checkpoint for the layout picture (openroad -python)."""

import sys

import odb

database, boxes = [a for a in sys.argv[1:] if a != "--"]
db = odb.read_db(odb.dbDatabase.create(), database)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
m7 = db.getTech().findLayer("M7")


def line(kind, box):
    return f"{kind} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n"


with open(boxes, "w") as out:
    out.write(line("die", block.getDieArea()))
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer() == m7:
            out.write(line("band", obstruction.getBBox()))
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            unit = inst.getName().split(".")[0].split("/")[0].lstrip("\\")
            kind = "cell:" + (unit if unit.startswith("u_") else "other")
        out.write(line(kind, inst.getBBox()))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                out.write(line("pin", box))
