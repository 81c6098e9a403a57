#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC runs checked, by run folder, and their union.

usage: drc_coverage.py FINAL_DEF RUN_FOLDER...

Each RUN_FOLDER is the --out folder of a sign-off run that included drc. The window of each clip in
RUN_FOLDER/drc/window*.gds is found from its shapes, which all overlap the clip: the clip lies between the
leftmost right edge and the rightmost left edge of its shapes (and alike in y), and its centre gives the window.
"""
import glob
import math
import os
import sys

import klayout.db as db

WINDOW = 10.0


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    inner = [math.inf, math.inf, -math.inf, -math.inf]
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 235:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            box = polygon.bbox()
            inner[0] = min(inner[0], box.right)
            inner[1] = min(inner[1], box.top)
            inner[2] = max(inner[2], box.left)
            inner[3] = max(inner[3], box.bottom)
    if inner[0] == math.inf:
        raise SystemExit(f"{path}: no shapes to place the window by")
    centre_x = (inner[0] + inner[2]) / 2 * layout.dbu
    centre_y = (inner[1] + inner[3]) / 2 * layout.dbu
    return min(int(centre_x // WINDOW), columns - 1), min(int(centre_y // WINDOW), rows - 1)


def die_size(def_path):
    units, die = None, None
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            if units and die:
                return die[0] / units, die[1] / units
    raise SystemExit(f"{def_path}: no UNITS or DIEAREA line")


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    width, height = die_size(sys.argv[1])
    columns, rows = math.ceil(width / WINDOW), math.ceil(height / WINDOW)
    union = set()
    for folder in sys.argv[2:]:
        clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not clips:
            raise SystemExit(f"{folder}: no window clips")
        windows = {window_of(path, columns, rows) for path in clips}
        new = windows - union
        union |= windows
        print(f"{folder}: {len(clips)} clips, {len(windows)} windows, {len(new)} new, union {len(union)}")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union)
    print(f"union: {len(union)} of {columns * rows} windows ({columns} x {rows})")
    print("not checked: " + (" ".join(f"{c},{r}" for c, r in missing) if missing else "none"))


if __name__ == "__main__":
    main()
