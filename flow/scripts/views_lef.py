"""Write the LEF abstract of the final database (openroad -python -- DB LEF)."""

import sys

import odb

BAND_LAYER = "M7"
POWER_LAYER = "M9"

database_path, lef_path = [a for a in sys.argv[1:] if a != "--"]
db = odb.read_db(odb.dbDatabase.create(), database_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
band_layer = tech.findLayer(BAND_LAYER)
power_layer = tech.findLayer(POWER_LAYER)


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def subtract(base, holes):
    """Rectangles covering base outside the holes, each free interval of a slab
    merged with the same interval of the slabs below it."""
    holes = [clip(hole, base) for hole in holes if overlaps(hole, base)]
    edges = sorted({base[1], base[3]} | {hole[1] for hole in holes} | {hole[3] for hole in holes})
    rectangles = []
    runs = {}
    for bottom, top in zip(edges, edges[1:]):
        covered = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= bottom and hole[3] >= top)
        free = []
        x = base[0]
        for left, right in covered:
            if left > x:
                free.append((x, left))
            x = max(x, right)
        if x < base[2]:
            free.append((x, base[2]))
        next_runs = {interval: runs.pop(interval, bottom) for interval in free}
        for (left, right), start in runs.items():
            rectangles.append((left, start, right, bottom))
        runs = next_runs
    for (left, right), start in runs.items():
        rectangles.append((left, start, right, base[3]))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def band_layer_shapes():
    """Every shape of the block that touches the band layer: routing, vias, grid and cells."""
    shapes = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        via = shape.getTechVia()
                        if via is not None and band_layer in (via.getTopLayer(), via.getBottomLayer()):
                            shapes.append((net.getName(), box_of(shape)))
                    elif shape.getTechLayer() == band_layer:
                        shapes.append((net.getName(), box_of(shape)))
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    if via is not None and band_layer in (via.getTopLayer(), via.getBottomLayer()):
                        shapes.append((net.getName(), box_of(shape)))
                elif shape.getTechLayer() == band_layer:
                    shapes.append((net.getName(), box_of(shape)))
    for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
        geometry = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                geometry += list(mpin.getGeometry())
        if any(shape.getTechLayer() == band_layer for shape in geometry):
            sys.exit(f"views_lef: {master.getName()} has {BAND_LAYER} geometry, which this abstract does not handle")
    return shapes


# Pins
pins = []
cutouts = {}
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    shapes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            layer = shape.getTechLayer()
            shapes.append((layer.getName(), box_of(shape)))
            if bterm.getSigType() not in ("POWER", "GROUND"):
                space = layer.getSpacing()
                box = box_of(shape)
                cutouts.setdefault(layer.getName(), []).append(
                    clip((box[0] - space, box[1] - space, box[2] + space, box[3] + space), die_box))
    if not shapes:
        sys.exit(f"views_lef: port {bterm.getName()} has no pin shape")
    pins.append((bterm, shapes))

# Reserved bands
# The bands are the block's own obstructions on the band layer, wider than
# 1 um. Leaving them open in the abstract is only right if the block has
# nothing in them. The narrow keep-outs beside the M7 straps stay covered,
# since they only keep the block's own wires off the straps.
bands = [box_of(obstruction.getBBox()) for obstruction in block.getObstructions()
         if obstruction.getBBox().getTechLayer() == band_layer and obstruction.getBBox().getDX() > dbu]
if not bands:
    sys.exit(f"views_lef: the block has no {BAND_LAYER} obstructions to leave open")
intruders = [(name, box) for name, box in band_layer_shapes() for band in bands if overlaps(box, band)]
if intruders:
    name, box = intruders[0]
    sys.exit(f"views_lef: {len(intruders)} {BAND_LAYER} shapes lie in a reserved band, first of net {name} at {box}")

# Supply pins
# The top supply layer carries nothing but the supply straps, so it gets no
# obstruction, and every strap there must be part of its pin.
pin_boxes = {bterm.getNet().getName(): [box for layer, box in shapes if layer == POWER_LAYER]
             for bterm, shapes in pins if bterm.getSigType() in ("POWER", "GROUND")}
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer() == power_layer:
                if not any(inside(box_of(shape), box) for box in pin_boxes.get(net.getName(), [])):
                    sys.exit(f"views_lef: {POWER_LAYER} shape {box_of(shape)} of {net.getName()} is outside its pins")

# Obstructions
# Every routing layer under the supply pins is covered over the whole die, less
# a spacing round each signal pin so that the pin can be reached, and less the
# reserved bands on the band layer.
obstructions = []
for layer in tech.getLayers():
    if layer.getType() != "ROUTING" or not 0 < layer.getRoutingLevel() < power_layer.getRoutingLevel():
        continue
    holes = cutouts.get(layer.getName(), []) + (bands if layer == band_layer else [])
    obstructions.append((layer.getName(), subtract(die_box, holes)))

# LEF
# No symmetry is given, so the block is placed in R0 only, as it was analysed.
# A copy mirrored about its vertical axis would move the bands and the straps.
digits = len(str(dbu)) - 1


def micron(value):
    return f"{value / dbu:.{digits}f}".rstrip("0").rstrip(".")


def rect(box):
    left, bottom, right, top = (box[0] - die_box[0], box[1] - die_box[1], box[2] - die_box[0], box[3] - die_box[1])
    return f"RECT {micron(left)} {micron(bottom)} {micron(right)} {micron(top)} ;"


name = block.getName()
lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
         "UNITS", f"  DATABASE MICRONS {dbu} ;", "END UNITS", "",
         f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {name} 0 0 ;",
         f"  SIZE {micron(die_box[2] - die_box[0])} BY {micron(die_box[3] - die_box[1])} ;"]
for bterm, shapes in pins:
    lines += [f"  PIN {bterm.getName()}", f"    DIRECTION {bterm.getIoType()} ;", f"    USE {bterm.getSigType()} ;",
              "    PORT"]
    for layer in sorted({layer for layer, _ in shapes}):
        lines.append(f"      LAYER {layer} ;")
        lines += [f"        {rect(box)}" for shape_layer, box in shapes if shape_layer == layer]
    lines += ["    END", f"  END {bterm.getName()}"]
lines.append("  OBS")
for layer, boxes in obstructions:
    lines.append(f"    LAYER {layer} ;")
    lines += [f"      {rect(box)}" for box in boxes]
lines += ["  END", f"END {name}", "", "END LIBRARY"]
with open(lef_path, "w") as lef:
    lef.write("\n".join(lines) + "\n")

print(f"views_lef: {len(pins)} pins, {len(bands)} open {BAND_LAYER} bands, "
      + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in obstructions) + " obstruction rectangles")
