# Held nets whose wires touch a new cell's own metal
#
# A flop has metal of its own on M2, which the router does not check against
# wires that it does not route. Each held net with a wire or via shape within
# a layer's spacing of a new cell's obstructions or pins on that layer is
# written out, so that it is routed again around the cell.
#
# openroad -python eco/cell_overlaps.py IN.odb NEW_CELLS.txt OUT.txt

import sys

import odb
from openroad import Design, Tech

source, cells_name, target = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Metal of the new cells, by layer
boxes = {}
for name in (line.strip() for line in open(cells_name)):
    if not name:
        continue
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"cell_overlaps: no cell {name}")
    master = inst.getMaster()
    width = master.getWidth()
    height = master.getHeight()
    origin = inst.getBBox()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"cell_overlaps: {name} has orientation {orient}")
    shapes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            shapes.extend(mpin.getGeometry())
    for box in shapes:
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x0, x1 = width - x1, width - x0
        if orient in ("MX", "R180"):
            y0, y1 = height - y1, height - y0
        x0 += origin.xMin()
        x1 += origin.xMin()
        y0 += origin.yMin()
        y1 += origin.yMin()
        bloat = layer.getSpacing()
        boxes.setdefault(layer.getName(), []).append((x0 - bloat, y0 - bloat, x1 + bloat, y1 + bloat))


def touches(layer, x0, y0, x1, y1):
    for a0, b0, a1, b1 in boxes.get(layer.getName(), ()):
        if x0 < a1 and a0 < x1 and y0 < b1 and b0 < y1:
            return True
    return False


found = []
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getWire() is None:
        continue
    hit = False
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while not hit and paths.getNextPath(path):
        while not hit and paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and touches(layer, box.xMin() + x, box.yMin() + y,
                                                     box.xMax() + x, box.yMax() + y):
                        hit = True
            elif touches(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                hit = True
    if hit:
        found.append(net.getName())

with open(target, "w") as out:
    for name in found:
        out.write(name + "\n")
print(f"cell_overlaps: {len(found)} held nets touch the new cells")
