"""Distinct DRC windows over sign-off runs of one layout: drc_windows.py RUN_FOLDER ..."""

import glob
import json
import multiprocessing
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"drc_windows: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# A window is told apart from the others by the bounding box of its shapes on
# each layer, so two draws of the same window count once
def signature(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return path, None
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(tops[0].begin_shapes_rec(index))
        if region.is_empty():
            continue
        info = layout.get_info(index)
        box = region.bbox()
        boxes.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top))
    return path, tuple(sorted(boxes))


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{report_path} has no drc check")
    if drc.get("status") != "pass":
        fail(f"drc did not pass in {folder} ({drc.get('status')})")
    drawn = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn = (int(match.group(1)), int(match.group(2)))
    if drawn is None:
        fail(f"{report_path} does not say how many windows the deck ran on")
    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(windows) != drawn[0]:
        fail(f"{folder} holds {len(windows)} window layouts, and its note says {drawn[0]}")
    return drawn, windows


def main():
    folders = sys.argv[1:]
    if not folders:
        fail("no run folders")
    total = None
    files = []
    for folder in folders:
        (count, all_windows), windows = read_run(folder)
        if total is not None and all_windows != total:
            fail(f"{folder} divides the die into {all_windows} windows, the first run into {total}")
        total = all_windows
        files.extend(windows)
        print(f"{folder}: {count} windows, drc passed")

    with multiprocessing.Pool(min(8, os.cpu_count() or 1)) as pool:
        signatures = pool.map(signature, files)
    distinct = set()
    for path, found in signatures:
        if not found:
            fail(f"{path} has no single top cell or no shapes")
        distinct.add(found)

    print(f"drc_windows: {len(files)} windows drawn in {len(folders)} runs, "
          f"{len(distinct)} distinct of {total} ({100.0 * len(distinct) / total:.1f}%)")


if __name__ == "__main__":
    main()
