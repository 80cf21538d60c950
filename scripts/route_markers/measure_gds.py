# Merged M2 and M3 around the ECO route markers in the streamed layout: measure_gds.py LAYOUT.gds MARKERS.tsv

import sys

import klayout.db as db

path, markers_name = sys.argv[1:3]
layers = {"M2": (20, 0), "V2": (25, 0), "M3": (30, 0)}
reach_um = 0.12

layout = db.Layout()
layout.read(path)
top = layout.top_cells()[0]
dbu = layout.dbu

spots = []
for line in open(markers_name).readlines()[1:]:
    index, rule, layer, x1, y1, x2, y2, nets = line.rstrip("\n").split("\t")
    box = [float(value) for value in (x1, y1, x2, y2)]
    for spot in spots:
        if abs(spot[0] - box[0]) < 1 and abs(spot[1] - box[1]) < 1:
            spot[:] = [min(spot[0], box[0]), min(spot[1], box[1]), max(spot[2], box[2]), max(spot[3], box[3])]
            break
    else:
        spots.append(box)


def um(value):
    return f"{value * dbu:.4f}"


for spot in spots:
    clip = db.DBox(spot[0] - reach_um, spot[1] - reach_um, spot[2] + reach_um, spot[3] + reach_um).to_itype(dbu)
    print(f"spot {spot[0]:.3f} {spot[1]:.3f} - {spot[2]:.3f} {spot[3]:.3f} um, shapes touching {clip.to_dtype(dbu)}")
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, clip)).merged()
        for polygon in region.each():
            if not polygon.bbox().touches(clip):
                continue
            box = polygon.bbox()
            corners = " ".join(f"({um(point.x)},{um(point.y)})" for point in polygon.each_point_hull())
            kind = "rectangle" if polygon.is_box() else f"{polygon.num_points_hull()} corners"
            print(f"  {name} {kind} {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)}"
                  f" ({box.width() * dbu * 1000:.1f} x {box.height() * dbu * 1000:.1f} nm): {corners}")
        # Gaps between neighbouring polygons on the metal layers
        if name.startswith("M"):
            pieces = [polygon for polygon in region.each() if polygon.bbox().touches(clip)]
            for first in range(len(pieces)):
                for second in range(first + 1, len(pieces)):
                    a, b = pieces[first].bbox(), pieces[second].bbox()
                    dx = max(0, max(a.left, b.left) - min(a.right, b.right))
                    dy = max(0, max(a.bottom, b.bottom) - min(a.top, b.top))
                    if max(dx, dy) * dbu <= 0.04:
                        print(f"    gap {name} {um(a.left)},{um(a.bottom)} to {um(b.left)},{um(b.bottom)}:"
                              f" dx {dx * dbu * 1000:.1f} nm, dy {dy * dbu * 1000:.1f} nm")
