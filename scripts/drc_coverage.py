#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC runs checked, by run folder, and their union.

usage: drc_coverage.py [--nets NET_LIST] FINAL_DEF RUN_FOLDER...

Each RUN_FOLDER is the --out folder of a sign-off run that included drc. The window of each clip in
RUN_FOLDER/drc/window*.gds is found from its shapes, which all overlap the clip: the clip lies between the
leftmost right edge and the rightmost left edge of its shapes (and alike in y), and its centre gives the window.
With --nets, the windows that the routed wires of the nets named in NET_LIST cross are listed as well, each with
whether a run checked it.
"""
import glob
import math
import os
import re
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


def net_windows(def_path, names, columns, rows):
    with open(def_path) as source:
        text = source.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise SystemExit(f"{def_path}: no NETS section")
    windows = {}
    for match in re.finditer(r"\n    - (\S+)([^;]*);", text[start:end]):
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found = set()
        for path in re.split(r"\bNEW\b|\+ ROUTED", match.group(2))[1:]:
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                x = previous[0] if x == "*" else float(x) / units
                y = previous[1] if y == "*" else float(y) / units
                low = previous or (x, y)
                for column in range(int(min(low[0], x) // WINDOW), int(max(low[0], x) // WINDOW) + 1):
                    for row in range(int(min(low[1], y) // WINDOW), int(max(low[1], y) // WINDOW) + 1):
                        found.add((min(column, columns - 1), min(row, rows - 1)))
                previous = (x, y)
        if not found:
            raise SystemExit(f"{def_path}: net {name} has no routed points")
        windows[name] = found
    missing = sorted(set(names) - set(windows))
    if missing:
        raise SystemExit(f"{def_path}: no routed net {' '.join(missing)}")
    return windows


def main():
    arguments = sys.argv[1:]
    names = []
    if arguments[:1] == ["--nets"]:
        with open(arguments[1]) as source:
            names = source.read().split()
        arguments = arguments[2:]
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    sys.argv = [sys.argv[0]] + arguments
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
    if names:
        by_net = net_windows(sys.argv[1], names, columns, rows)
        crossed = set().union(*by_net.values())
        print(f"windows crossed by the {len(names)} nets: {len(crossed)}, checked {len(crossed & union)}")
        for name in sorted(by_net):
            unchecked = sorted(by_net[name] - union)
            print(f"net {name}: {len(by_net[name])} windows, not checked: "
                  + (" ".join(f"{c},{r}" for c, r in unchecked) if unchecked else "none"))


if __name__ == "__main__":
    main()
