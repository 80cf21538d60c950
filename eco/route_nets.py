# Detailed routing of an ECO's touched nets, every other wire held in place
#
# The detailed router routes every net that has a guide, and the database
# keeps guides for all of them, so on its own it would route the whole block
# again. Here each held signal net lends its wire's shapes to a special net of
# its own, and its wire and its cell pins are detached for the run, so the
# router sees fixed metal where that net runs and routes only the touched
# nets. Afterwards the special nets go and the wires and pins come back
# unchanged. Marking the held nets special in place crashed the router where
# it writes pin access points back.
#
# A new cell can sit under a held wire that blocks its pins. Where a marker
# remains against a held wire, the held nets with a shape there are added to
# RELEASED.txt and the script exits with 3. Run again, it routes them too,
# with their global routing guides, from a fresh start. A second call of the
# router in one session routed the nets of the first call again and left
# many more markers.
#
# The router checks corner spacing and end-of-line keep-out against the held
# wires incompletely, so eco/check_routes.py reads the finished database and
# writes each such marker's box to BLOCKS.txt. Here each box becomes a routing
# obstruction for the run, which keeps the routed wire away from that spot,
# and the obstructions go before the database is written.
#
# openroad -python eco/route_nets.py IN.odb NETS.txt RELEASED.txt BLOCKS.txt OUT.odb DRC_REPORT THREADS

import os
import re
import sys

import odb
from openroad import Design, Tech

source, names, released_names, blocks_name, target, report, threads = sys.argv[1:8]
passes = 12
bucket = 5000

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
tech_db = block.getDb().getTech()
units = block.getDbUnitsPerMicron()

touched = set(line.strip() for line in open(names) if line.strip())
released = set()
if os.path.exists(released_names):
    released = set(line.strip() for line in open(released_names) if line.strip())
for name in touched | released:
    if block.findNet(name) is None:
        sys.exit(f"route_nets: no net {name}")


def via_boxes(shape):
    via = shape.getTechVia() or shape.getVia()
    x, y = shape.getViaXY()
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer, box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y


# Held wires move to special nets, filed by place for the release below
held = {}
places = {}
shape_count = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in touched:
        continue
    if net.getName() in released:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        continue
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
              for guide in net.getGuides()]
    net.clearGuides()
    iterms = list(net.getITerms())
    wire = net.getWire()
    twin = None
    if wire is not None:
        twin = odb.dbNet_create(block, f"route_nets_hold_{net.getId()}")
        twin.setSpecial()
        twin.setSigType("SIGNAL")
        twin_wire = odb.dbSWire_create(twin, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    odb.dbSBox_create(twin_wire, shape.getTechVia() or shape.getVia(), x, y, "NONE")
                    boxes = list(via_boxes(shape))
                else:
                    boxes = [(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
                    odb.dbSBox_create(twin_wire, *boxes[0], "NONE")
                shape_count += 1
                for layer, x1, y1, x2, y2 in boxes:
                    for bx in range(x1 // bucket, x2 // bucket + 1):
                        for by in range(y1 // bucket, y2 // bucket + 1):
                            places.setdefault((bx, by), []).append((net.getName(), layer.getName(), x1, y1, x2, y2))
        wire.detach()
    for iterm in iterms:
        iterm.disconnect()
    held[net.getName()] = (net, wire, guides, twin, iterms)
touched |= released

# Global routing leaves a net with all its pins in one gcell without a guide,
# so such a net gets guides over its pins' gcells, one gcell wider, on M1 to M3
gcell = 570
local = 0
for name in touched:
    net = block.findNet(name)
    if len(list(net.getGuides())) or not len(list(net.getITerms())) + len(list(net.getBTerms())):
        continue
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    x1 = (min(box.xMin() for box in boxes) // gcell - 1) * gcell
    y1 = (min(box.yMin() for box in boxes) // gcell - 1) * gcell
    x2 = (max(box.xMax() for box in boxes) // gcell + 2) * gcell
    y2 = (max(box.yMax() for box in boxes) // gcell + 2) * gcell
    area = odb.Rect(x1, y1, x2, y2)
    for layer, via_layer in (("M1", "M2"), ("M2", "M2"), ("M2", "M3"), ("M3", "M3")):
        guide = odb.dbGuide.create(net, tech_db.findLayer(layer), tech_db.findLayer(via_layer), area, False)
        if layer == "M1":
            guide.setIsConnectedToTerm(True)
    local += 1
# Obstructions at the markers of earlier runs that the router did not see
obstructions = []
if os.path.exists(blocks_name):
    for line in open(blocks_name):
        if not line.strip() or line.startswith("dropped "):
            continue
        layer_name, *box = line.split()
        layer = tech_db.findLayer(layer_name)
        if layer is None or len(box) != 4:
            sys.exit(f"route_nets: cannot read '{line.strip()}' in {blocks_name}")
        obstructions.append(odb.dbObstruction_create(block, layer, *(int(value) for value in box)))
print(f"route_nets: {len(held)} nets held, {shape_count} shapes, {len(touched)} nets to route, {len(released)} of them released, {local} local, {len(obstructions)} obstructions")


def markers():
    text = open(report).read()
    found = []
    for entry in re.finditer(r"srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text):
        sources, x1, y1, x2, y2, layer = entry.groups()
        box = [round(float(value) * units) for value in (x1, y1, x2, y2)]
        found.append(("route_nets_hold_" in sources or "obstruction" in sources, layer, box))
    if len(found) != text.count("violation type:"):
        sys.exit(f"route_nets: cannot read every marker in {report}")
    return found


def reconnect(net, iterms):
    for iterm in iterms:
        iterm.connect(net)


design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 -droute_end_iter {passes}")
found = markers()
print(f"route_nets: {len(found)} markers, {len(touched)} nets routed")

# Held nets with a shape at a marker against held wires. A marker against
# one of the obstructions means that a routed pin needs that spot: the
# obstruction goes, and the held nets beside it are routed again instead.
margin = round(0.05 * units)
blocking = set()
dropped = set()
for against_held, layer, (x1, y1, x2, y2) in found:
    if not against_held:
        continue
    for index, obstruction in enumerate(obstructions):
        box = obstruction.getBBox()
        if (box.getTechLayer().getName() == layer and box.xMin() <= x2 + margin and box.xMax() >= x1 - margin
                and box.yMin() <= y2 + margin and box.yMax() >= y1 - margin):
            dropped.add(index)
            x1, y1 = min(x1, box.xMin()), min(y1, box.yMin())
            x2, y2 = max(x2, box.xMax()), max(y2, box.yMax())
    for bx in range((x1 - margin) // bucket, (x2 + margin) // bucket + 1):
        for by in range((y1 - margin) // bucket, (y2 + margin) // bucket + 1):
            for name, shape_layer, sx1, sy1, sx2, sy2 in places.get((bx, by), []):
                if (shape_layer == layer and sx1 <= x2 + margin and sx2 >= x1 - margin
                        and sy1 <= y2 + margin and sy2 >= y1 - margin):
                    blocking.add(name)
if dropped:
    lines = [line for line in open(blocks_name) if line.strip()]
    index = 0
    with open(blocks_name, "w") as blocks_file:
        for line in lines:
            if not line.startswith("dropped "):
                if index in dropped:
                    line = "dropped " + line
                index += 1
            blocks_file.write(line)
    print(f"route_nets: {len(dropped)} obstructions in the way of routed pins dropped")
if found:
    if not blocking and not dropped:
        sys.exit(f"route_nets: {len(found)} markers left and no held net to release, see {report}")
    with open(released_names, "a") as names_file:
        for name in sorted(blocking):
            names_file.write(name + "\n")
    if blocking:
        print(f"route_nets: release {len(blocking)} held nets and run again: {' '.join(sorted(blocking))}")
    sys.exit(3)

# Wires and pins back, special nets and obstructions gone
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
for net, wire, guides, twin, iterms in held.values():
    if twin is not None:
        odb.dbNet_destroy(twin)
    reconnect(net, iterms)
    if wire is not None:
        wire.attach(net)

unrouted = [name for name in touched if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"route_nets: {len(unrouted)} routed nets have no wire, {unrouted[:5]}")

design.writeDb(target)
print(f"route_nets: {len(touched)} nets routed, wrote {target}")
