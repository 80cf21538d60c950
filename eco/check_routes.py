# Design-rule check of an ECO's routed database around the nets it routed
#
# route_nets.py holds every other wire as the shapes of a special net, and
# the router checks corner spacing and end-of-line keep-out against those
# shapes incompletely: on functional ECO 1 it reported 0 markers, while the
# finished database had 39 corner-spacing and keep-out markers between the
# routed nets and held ones. This runs the router's checker on the database
# with every wire back in its own net, over the routed nets' area. Where a
# marker has a routed net on one side and a held net on the other, its box
# goes into BLOCKS.txt and the script exits with 3, so that route_nets.py
# routes again from a fresh start with an obstruction there. Releasing the
# held net instead, to be routed again, did not converge: each release made
# new markers against other held nets (47, 44, 29, 17, 19 and 22 markers in
# eight runs). Should a marker come back at a box that was obstructed
# before (route_nets.py drops an obstruction that a routed pin needs), its
# held nets are released. Markers between two held nets were
# there before the ECO and are only counted. A marker that no release can clear (a
# routed net alone, or against another routed net, a pin or an obstruction)
# is listed and left to sign-off's routing check: on functional ECO 1 the
# checker gave two such markers, each a routed net alone, where sign-off's
# check of the same database found none.
#
# openroad -python eco/check_routes.py ROUTE.odb NETS.txt RELEASED.txt BLOCKS.txt DRC_REPORT THREADS

import os
import re
import sys

import odb
from openroad import Design, Tech

source, names, released_names, blocks_name, report, threads = sys.argv[1:7]
margin_um = 2.0

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

routed = set(line.strip() for line in open(names) if line.strip())
if os.path.exists(released_names):
    routed |= set(line.strip() for line in open(released_names) if line.strip())

# The area of the routed nets' wires, with a margin
x1 = y1 = None
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for name in routed:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"check_routes: routed net {name} has no wire in {source}")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            box = path_shape.shape.getBox()
            if x1 is None:
                x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
            else:
                x1, y1 = min(x1, box.xMin()), min(y1, box.yMin())
                x2, y2 = max(x2, box.xMax()), max(y2, box.yMax())
if x1 is None:
    sys.exit("check_routes: no routed shapes")
margin = round(margin_um * units)
area = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
if block.getGCellGrid() is None:
    sys.exit(f"check_routes: {source} has no gcell grid")

if os.path.exists(report):
    os.remove(report)
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in area)}}} "
                     f"-output_file {report} -marker_name eco_check")
if not os.path.exists(report):
    sys.exit(f"check_routes: the checker wrote no report {report}")

text = open(report).read()
entries = re.findall(r"violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
if len(entries) != text.count("violation type:"):
    sys.exit(f"check_routes: cannot read every marker in {report}")

blocked = set()
if os.path.exists(blocks_name):
    blocked = set(line.strip().removeprefix("dropped ") for line in open(blocks_name) if line.strip())
release = set()
blocks = []
before = 0
stuck = []
for kind, sources, mx1, my1, mx2, my2, layer in entries:
    items = sources.split()
    nets = [item[4:] for item in items if item.startswith("net:")]
    if not any(net in routed for net in nets):
        before += 1
        continue
    held = set()
    for name in nets:
        net = block.findNet(name)
        if (name not in routed and net is not None and not net.isSpecial()
                and net.getSigType() not in ("POWER", "GROUND")):
            held.add(name)
    if held and len(nets) == len(items):
        bx1, by1, bx2, by2 = (round(float(value) * units) for value in (mx1, my1, mx2, my2))
        bx2, by2 = max(bx2, bx1 + 1), max(by2, by1 + 1)
        block_line = f"{layer} {bx1} {by1} {bx2} {by2}"
        if block_line in blocked:
            release |= held
        elif block_line not in blocks:
            blocks.append(block_line)
    else:
        stuck.append(f"{kind} on {layer} at {mx1} {my1}: {sources.strip()}")

area_um = " ".join(f"{value / units:.3f}" for value in area)
print(f"check_routes: {len(entries)} markers in {area_um} um, {before} between held nets only, "
      f"{len(entries) - before} with a routed net")
for line in stuck:
    print(f"check_routes: no held net to release, left to sign-off: {line}")
if release:
    with open(released_names, "a") as names_file:
        for name in sorted(release):
            names_file.write(name + "\n")
    print(f"check_routes: release {len(release)} held nets: {' '.join(sorted(release))}")
if blocks:
    with open(blocks_name, "a") as blocks_file:
        for line in blocks:
            blocks_file.write(line + "\n")
    print(f"check_routes: {len(blocks)} obstructions at markers against held nets")
if release or blocks:
    print("check_routes: route again")
    sys.exit(3)
print(f"check_routes: nothing to release, {len(stuck)} markers left to sign-off, {source} stands")
