# Detailed routing of an ECO's touched nets, every other wire held in place
#
# The detailed router routes every net that has a guide, and the database
# keeps guides for all of them, so on its own it would route the whole block
# again. Here each held signal net lends its wire's shapes to routing
# obstructions, and its wire and its cell pins are detached for the run, so the
# router sees fixed metal where that net runs and routes only the touched
# nets. Afterwards the obstructions go and the wires and pins come back
# unchanged. (Marking the held nets special instead crashed the router where
# it writes pin access points back.)
#
# A new cell can sit under a held wire that blocks its pins. Where a marker
# remains against an obstruction, the held nets with a shape there are
# released with their global routing guides and routed again, and the router
# runs once more, for a few rounds at most.
#
# openroad -python eco/route_nets.py IN.odb NETS.txt OUT.odb DRC_REPORT THREADS

import re
import sys

import odb
from openroad import Design, Tech

source, names, target, report, threads = sys.argv[1:6]
rounds = 4
passes = 4
bucket = 5000

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

touched = set(line.strip() for line in open(names) if line.strip())
for name in touched:
    if block.findNet(name) is None:
        sys.exit(f"route_nets: no net {name}")


def via_boxes(shape):
    via = shape.getTechVia() or shape.getVia()
    x, y = shape.getViaXY()
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer, box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y


# Held wires become obstructions, filed by place for the release below
held = {}
places = {}
obstruction_count = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in touched:
        continue
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
              for guide in net.getGuides()]
    net.clearGuides()
    iterms = list(net.getITerms())
    wire = net.getWire()
    obstructions = []
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    boxes = list(via_boxes(shape))
                else:
                    boxes = [(shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
                for layer, x1, y1, x2, y2 in boxes:
                    obstructions.append(odb.dbObstruction_create(block, layer, x1, y1, x2, y2))
                    for bx in range(x1 // bucket, x2 // bucket + 1):
                        for by in range(y1 // bucket, y2 // bucket + 1):
                            places.setdefault((bx, by), []).append((net.getName(), layer.getName(), x1, y1, x2, y2))
        wire.detach()
    for iterm in iterms:
        iterm.disconnect()
    obstruction_count += len(obstructions)
    held[net.getName()] = (net, wire, guides, obstructions, iterms)
print(f"route_nets: {len(held)} nets held, {obstruction_count} obstructions, {len(touched)} nets to route")


def markers():
    text = open(report).read()
    found = []
    for entry in re.finditer(r"srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text):
        sources, x1, y1, x2, y2, layer = entry.groups()
        box = [round(float(value) * units) for value in (x1, y1, x2, y2)]
        found.append(("obstruction" in sources, layer, box))
    if len(found) != text.count("violation type:"):
        sys.exit(f"route_nets: cannot read every marker in {report}")
    return found


def reconnect(net, iterms):
    for iterm in iterms:
        iterm.connect(net)


def release(name):
    net, wire, guides, obstructions, iterms = held.pop(name)
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    reconnect(net, iterms)
    if wire is not None:
        odb.dbWire_destroy(wire)
    for layer, via_layer, box, congested in guides:
        odb.dbGuide.create(net, layer, via_layer, box, congested)
    touched.add(name)


design.evalTclString(f"set_thread_count {threads}")
margin = round(0.05 * units)
for round_index in range(rounds):
    design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 -droute_end_iter {passes}")
    found = markers()
    print(f"route_nets: round {round_index + 1}, {len(found)} markers, {len(touched)} nets routed")
    if not found:
        break
    blocking = set()
    for against_obstruction, layer, (x1, y1, x2, y2) in found:
        if not against_obstruction:
            continue
        for bx in range((x1 - margin) // bucket, (x2 + margin) // bucket + 1):
            for by in range((y1 - margin) // bucket, (y2 + margin) // bucket + 1):
                for name, shape_layer, sx1, sy1, sx2, sy2 in places.get((bx, by), []):
                    if (name in held and shape_layer == layer and sx1 <= x2 + margin and sx2 >= x1 - margin
                            and sy1 <= y2 + margin and sy2 >= y1 - margin):
                        blocking.add(name)
    if not blocking and round_index > 0:
        break
    for name in sorted(blocking):
        release(name)
    print(f"route_nets: released {len(blocking)} held nets: {' '.join(sorted(blocking))}")

# Wires back, obstructions gone
for net, wire, guides, obstructions, iterms in held.values():
    for obstruction in obstructions:
        odb.dbObstruction_destroy(obstruction)
    reconnect(net, iterms)
    if wire is not None:
        wire.attach(net)

unrouted = [name for name in touched if block.findNet(name).getWire() is None]
if unrouted:
    sys.exit(f"route_nets: {len(unrouted)} routed nets have no wire, {unrouted[:5]}")
if found:
    sys.exit(f"route_nets: {len(found)} markers left, see {report}")

design.writeDb(target)
print(f"route_nets: {len(touched)} nets routed, wrote {target}")
