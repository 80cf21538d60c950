# Router checker and shape dump around the ECO route markers
#
# openroad -python -exit scripts/route_markers/check_final.py DATABASE MARKERS.tsv OUT_PREFIX THREADS [TILE_SHIFT_UM [X1,Y1,X2,Y2]]
#
# TILE_SHIFT_UM moves the gcell grid's origin by that much in x and y before
# the check. The checker works in tiles of 7 by 7 gcells, so a marker that
# follows the tile edges moves or goes with the shift, while a true one stays.
# The last argument replaces the checked area (um), by default the markers'
# spots with a 1.5 um margin.

import os
import re
import sys

import odb
from openroad import Design, Tech

source, markers_name, prefix, threads = sys.argv[1:5]
shift_um = float(sys.argv[5]) if len(sys.argv) > 5 else 0.0
area_um = [float(value) for value in sys.argv[6].split(",")] if len(sys.argv) > 6 else None
margin_um = 1.5
dump_um = 0.3
dump_layers = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

# Marker spots from list_markers.py
spots = []
for line in open(markers_name).readlines()[1:]:
    index, rule, layer, x1, y1, x2, y2, nets = line.rstrip("\n").split("\t")
    box = [round(float(value) * units) for value in (x1, y1, x2, y2)]
    for spot in spots:
        if abs(spot[0] - box[0]) < units and abs(spot[1] - box[1]) < units:
            spot[:] = [min(spot[0], box[0]), min(spot[1], box[1]), max(spot[2], box[2]), max(spot[3], box[3])]
            break
    else:
        spots.append(box)
margin = round(margin_um * units)
area = [min(spot[0] for spot in spots) - margin, min(spot[1] for spot in spots) - margin,
        max(spot[2] for spot in spots) + margin, max(spot[3] for spot in spots) + margin]
if area_um:
    area = [round(value * units) for value in area_um]

# Gcell grid
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"check_final: {source} has no gcell grid")
xs, ys = grid.getGridX(), grid.getGridY()
step_x, step_y = xs[1] - xs[0], ys[1] - ys[0]
print(f"check_final: {units} dbu/um, gcell grid x from {xs[0]} step {step_x} ({len(xs)}), y from {ys[0]} step {step_y} ({len(ys)})")
if shift_um:
    die = block.getDieArea()
    shift = round(shift_um * units)
    grid.resetGrid()
    grid.addGridPatternX(die.xMin() + shift, (die.dx() - shift) // step_x, step_x)
    grid.addGridPatternY(die.yMin() + shift, (die.dy() - shift) // step_y, step_y)
    print(f"check_final: gcell grid moved by {shift} dbu")
tile_x, tile_y = 7 * step_x, 7 * step_y
for spot in spots:
    print(f"check_final: spot {' '.join(f'{value / units:.3f}' for value in spot)} um, "
          f"nearest tile edges x {round((spot[0] - shift_um * units) / tile_x) * tile_x / units + shift_um:.3f}, "
          f"y {round((spot[1] - shift_um * units) / tile_y) * tile_y / units + shift_um:.3f} um")

# Check
report = f"{prefix}.rpt"
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"drt::check_drc -box {{{' '.join(map(str, area))}}} -output_file {report} -marker_name final_check")
if not os.path.exists(report):
    sys.exit(f"check_final: the checker wrote no report {report}")
text = open(report).read()
entries = re.findall(r"violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
if len(entries) != text.count("violation type:"):
    sys.exit(f"check_final: cannot read every marker in {report}")
print(f"check_final: {len(entries)} markers in {' '.join(f'{value / units:.3f}' for value in area)} um")
for rule, sources, x1, y1, x2, y2, layer in entries:
    near = any(float(x1) * units <= spot[2] + units // 10 and float(x2) * units >= spot[0] - units // 10
               and float(y1) * units <= spot[3] + units // 10 and float(y2) * units >= spot[1] - units // 10 for spot in spots)
    print(f"check_final: {'AT SPOT ' if near else ''}{rule} on {layer} {x1} {y1} {x2} {y2}: {sources.strip()}")


# Shapes near each spot
def near_spot(x1, y1, x2, y2):
    reach = round(dump_um * units)
    return any(x1 <= spot[2] + reach and x2 >= spot[0] - reach and y1 <= spot[3] + reach and y2 >= spot[1] - reach
               for spot in spots)


rows = []
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getName() in dump_layers:
                            sx1, sy1, sx2, sy2 = box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y
                            if near_spot(sx1, sy1, sx2, sy2):
                                rows.append((net.getName(), "via " + via.getName(), layer.getName(), sx1, sy1, sx2, sy2))
                else:
                    layer = shape.getTechLayer()
                    if layer.getName() in dump_layers and near_spot(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                        rows.append((net.getName(), "wire", layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer()
            if layer.getName() in dump_layers and near_spot(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                rows.append((net.getName(), "special", layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Cell pins and obstructions nearby
for inst in block.getInsts():
    ibox = inst.getBBox()
    if not near_spot(ibox.xMin(), ibox.yMin(), ibox.xMax(), ibox.yMax()):
        continue
    origin_x, origin_y = inst.getOrigin()
    flip_x, flip_y = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}[inst.getOrient()]
    for iterm in inst.getITerms():
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in dump_layers:
                    continue
                xs_pin = sorted(origin_x + flip_x * value for value in (box.xMin(), box.xMax()))
                ys_pin = sorted(origin_y + flip_y * value for value in (box.yMin(), box.yMax()))
                if near_spot(xs_pin[0], ys_pin[0], xs_pin[1], ys_pin[1]):
                    net = iterm.getNet()
                    rows.append((net.getName() if net else "-", f"pin {inst.getName()}/{iterm.getMTerm().getName()}",
                                 layer.getName(), xs_pin[0], ys_pin[0], xs_pin[1], ys_pin[1]))

with open(f"{prefix}_shapes.tsv", "w") as out:
    out.write("net\tkind\tlayer\tx1\ty1\tx2\ty2\n")
    for row in sorted(set(rows), key=lambda row: (row[2], row[3], row[4])):
        out.write("\t".join(map(str, row)) + "\n")
print(f"check_final: {len(set(rows))} shapes within {dump_um} um of the spots in {prefix}_shapes.tsv")
