#!/usr/bin/env python3
# usage: pin_file.py DEF NOTE > FILE
# One line a signal pin: port, layer and rectangle on the die in database units. The power grid makes the power pins.
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_file.py DEF NOTE")
    path, note = sys.argv[1:]
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if not units or start < 0 or end < 0:
        sys.exit(f"{path}: no UNITS or PINS section")
    entries = [entry for entry in text[start:end].split("\n    - ")[1:]]
    count = int(re.match(r"\nPINS (\d+) ;", text[start:]).group(1))
    if len(entries) != count:
        sys.exit(f"{path}: PINS counts {count}, found {len(entries)}")
    lines = []
    for entry in entries:
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        name = entry.split()[0]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or len(places) != 1:
            sys.exit(f"{path}: pin {name} has {len(layers)} shapes and {len(places)} places, not one of each")
        layer, lx, ly, ux, uy = layers[0]
        x, y, orientation = places[0]
        if orientation != "N":
            sys.exit(f"{path}: pin {name} is placed {orientation}, not N")
        x, y = int(x), int(y)
        lines.append(f"{name} {layer} {x + int(lx)} {y + int(ly)} {x + int(ux)} {y + int(uy)}")
    print(f"# {note}")
    print(f"# written by scripts/pin_file.py, {len(lines)} signal pins in units of 1/{units.group(1)} um")
    print("\n".join(lines))


main()
