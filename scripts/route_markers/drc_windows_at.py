# Sign-off DRC windows at the ECO route markers: drc_windows_at.py LAYOUT.gds MARKERS.tsv OUT.tsv RUN_FOLDER ...
#
# The deck splits the die into a grid of about 10 um squares and checks a
# drawn subset, each square with 0.6 um of shapes around it. A window file is
# matched to its square by the extent of its vias, which ends at that margin.

import glob
import hashlib
import json
import math
import os
import re
import sys
from xml.etree import ElementTree

import klayout.db as db

layout_path, markers_name, target, *folders = sys.argv[1:]
window_um, margin_um = 10, 0.6
via_layers = (21, 25, 35, 45)
near_um = 0.1

layout = db.Layout()
layout.read(layout_path)
outline = layout.top_cells()[0].dbbox()
columns, lines = math.ceil(outline.width() / window_um), math.ceil(outline.height() / window_um)
step_x, step_y = outline.width() / columns, outline.height() / lines
digest = hashlib.sha256(open(layout_path, "rb").read()).hexdigest()
print(f"drc_windows_at: die {outline}, {columns} x {lines} = {columns * lines} windows of {step_x:.4f} x {step_y:.4f} um")


def square_box(i, j, grow=0.0):
    return db.DBox(outline.left + i * step_x - grow, outline.bottom + j * step_y - grow,
                   outline.left + (i + 1) * step_x + grow, outline.bottom + (j + 1) * step_y + grow)


def square_of(path):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for number in via_layers:
        layer_map.map(db.LayerInfo(number, 0), 0)
    options.layer_map = layer_map
    options.create_other_layers = False
    part = db.Layout()
    part.read(path, options)
    extent = db.Region(part.top_cells()[0].begin_shapes_rec(0)).bbox().to_dtype(part.dbu)
    i = round((extent.left + margin_um - outline.left) / step_x)
    j = round((extent.bottom + margin_um - outline.bottom) / step_y)
    zone = square_box(i, j, margin_um)
    if not zone.enlarged(0.05, 0.05).contains(extent.p1) or not zone.enlarged(0.05, 0.05).contains(extent.p2):
        # An edge of the extent can fall short of the margin where no via lies near it
        candidates = [(a, b) for a in range(columns) for b in range(lines)
                      if square_box(a, b, margin_um + 0.05).contains(extent.p1) and square_box(a, b, margin_um + 0.05).contains(extent.p2)]
        if len(candidates) != 1:
            sys.exit(f"drc_windows_at: cannot place {path} (vias in {extent})")
        i, j = candidates[0]
    return i, j


def lyrdb_items(path):
    items = []
    root = ElementTree.parse(path).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", value.text.split(":", 1)[-1])]
            xs, ys = numbers[0::2], numbers[1::2]
            if xs and ys:
                items.append((category, min(xs), min(ys), max(xs), max(ys), value.text.strip()))
    return items


# Markers, grouped into spots
spots = []
for line in open(markers_name).readlines()[1:]:
    index, rule, layer, x1, y1, x2, y2, nets = line.rstrip("\n").split("\t")
    box = db.DBox(float(x1), float(y1), float(x2), float(y2))
    for spot in spots:
        if spot["box"].enlarged(1, 1).contains(box.center()):
            spot["box"] += box
            spot["markers"].append(index)
            break
    else:
        spots.append({"box": box, "markers": [index]})

# Windows drawn in each run
runs = {}
for folder in folders:
    report = json.load(open(os.path.join(folder, "report.json")))
    hashes = [value for key, value in report.get("inputs", {}).items() if key.endswith(".gds")]
    drc = report.get("checks", {}).get("drc", {})
    same = digest in hashes
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    squares = {}
    for path in files:
        squares.setdefault(square_of(path), []).append(path)
    runs[folder] = (drc.get("status"), same, squares)
    print(f"drc_windows_at: {folder}: drc {drc.get('status')}, {'the same' if same else 'ANOTHER'} layout, {len(files)} windows, {len(squares)} squares")

drawn = set().union(*(squares for _, _, squares in runs.values()))
print(f"drc_windows_at: {len(drawn)} distinct squares of {columns * lines} drawn over {len(runs)} runs")

with open(target, "w") as out:
    out.write("markers\tspot\tsquare\tzone_only\trun\twindow\tdrc\tlyrdb_near\tlyrdb_nearest\n")
    for spot in spots:
        box = spot["box"]
        touching = [(i, j) for i in range(columns) for j in range(lines) if square_box(i, j).touches(box)]
        zoned = [(i, j) for i in range(columns) for j in range(lines)
                 if square_box(i, j, margin_um).touches(box) and (i, j) not in touching]
        label = f"{box.left:.3f},{box.bottom:.3f},{box.right:.3f},{box.top:.3f}"
        print(f"spot {label} (markers {' '.join(spot['markers'])}): square {touching}, also in the margin of {zoned}")
        checked = False
        for folder, (status, same, squares) in runs.items():
            for square in touching + zoned:
                for path in squares.get(square, []):
                    items = lyrdb_items(os.path.splitext(path)[0] + ".lyrdb")
                    near = [item for item in items
                            if item[1] <= box.right + near_um and item[3] >= box.left - near_um
                            and item[2] <= box.top + near_um and item[4] >= box.bottom - near_um]
                    found = "; ".join(f"{item[0]} {item[5]}" for item in near) or "none"
                    distances = [(math.hypot(max(0, item[1] - box.right, box.left - item[3]),
                                             max(0, item[2] - box.top, box.bottom - item[4])), item[0]) for item in items]
                    nearest = f"{min(distances)[1]} at {min(distances)[0]:.3f} um" if distances else "no markers"
                    checked |= square in touching
                    print(f"  {folder} {os.path.basename(path)} square {square}{' (margin)' if square in zoned else ''}: lyrdb within {near_um} um: {found}, nearest {nearest}")
                    out.write(f"{' '.join(spot['markers'])}\t{label}\t{square}\t{square in zoned}\t{folder}\t"
                              f"{os.path.basename(path)}\t{status}\t{found}\t{nearest}\n")
        if not checked:
            print(f"  square {touching} was drawn in none of the runs")
