#!/usr/bin/env python3
import os
import re
import sys
import traceback

CHECK = "view_lef"


def give_up(reason):
    print("%s: %s" % (CHECK, reason))
    print("CHECK %s FAIL error" % CHECK)
    sys.exit(2)


# a crash is a check that could not run, never a miss
def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print("CHECK %s FAIL error" % CHECK, flush=True)
    os._exit(2)


sys.excepthook = crash


if len(sys.argv) != 4:
    give_up("usage: view_lef.py ABSTRACT.lef FINAL.def TECH.lef")
abstract_file, def_file, tech_file = sys.argv[1:]


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        give_up("cannot read %s: %s" % (path, error))


def to_units(text, scale, where):
    try:
        value = float(text) * scale
    except ValueError:
        give_up("%s: number %s not understood" % (where, text))
    if abs(value - round(value)) > 1e-6:
        give_up("%s: %s is off the grid of %g units per micron" % (where, text, scale))
    return int(round(value))


# routing layers of the technology
routing_layers = set()
layer = None
for line in read_lines(tech_file):
    words = line.split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif words[:1] == ["TYPE"] and layer is not None and words[1].rstrip(";") == "ROUTING":
        routing_layers.add(layer)
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
        layer = None
if not routing_layers:
    give_up("%s defines no routing layer" % tech_file)


# abstract: outline, pins and obstructions in database units from the macro origin
class Abstract:
    name = None
    size = None
    origin = (0, 0)
    pins = {}
    obstructions = []


abstract = Abstract()
lef_scale = None
pin = None
port = None
obstruction = False
layer = None
in_macro = False
for number, line in enumerate(read_lines(abstract_file), 1):
    where = "%s line %d" % (abstract_file, number)
    words = line.replace(";", " ; ").split()
    if not words or words[0].startswith("#"):
        continue
    keyword = words[0]
    if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "FOREIGN", "CLASS", "SYMMETRY", "SITE"):
        continue
    if keyword == "DATABASE" and words[1] == "MICRONS":
        lef_scale = float(words[2])
    elif keyword == "MACRO":
        if abstract.name is not None:
            give_up("%s: a second macro %s" % (where, words[1]))
        abstract.name = words[1]
        in_macro = True
    elif keyword == "SIZE" and in_macro:
        abstract.size = (to_units(words[1], lef_scale, where), to_units(words[3], lef_scale, where))
    elif keyword == "ORIGIN" and in_macro:
        abstract.origin = (to_units(words[1], lef_scale, where), to_units(words[2], lef_scale, where))
    elif keyword == "PIN":
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        abstract.pins[words[1]] = pin
    elif keyword == "DIRECTION" and pin is not None:
        pin["direction"] = words[1]
    elif keyword == "USE" and pin is not None:
        pin["use"] = words[1]
    elif keyword == "PORT" and pin is not None:
        port = True
        layer = None
    elif keyword == "OBS":
        obstruction = True
        layer = None
    elif keyword == "LAYER" and (port or obstruction):
        layer = words[1]
    elif keyword == "RECT" and layer is not None:
        if len(words) < 6 or words[1] == "MASK":
            give_up("%s: rectangle not understood: %s" % (where, line.strip()))
        box = tuple(to_units(value, lef_scale, where) for value in words[1:5])
        box = (box[0] - abstract.origin[0], box[1] - abstract.origin[1],
               box[2] - abstract.origin[0], box[3] - abstract.origin[1])
        if port:
            pin["shapes"].add((layer, box))
        else:
            abstract.obstructions.append((layer, box))
    elif keyword == "END":
        if port:
            port = None
        elif obstruction:
            obstruction = False
        elif pin is not None:
            pin = None
        elif len(words) > 1 and words[1] == abstract.name:
            in_macro = False
        elif words[1:2] not in (["UNITS"], ["LIBRARY"]):
            give_up("%s: END not understood: %s" % (where, line.strip()))
    else:
        give_up("%s: statement not understood: %s" % (where, line.strip()))
if abstract.name is None or abstract.size is None or lef_scale is None:
    give_up("%s has no macro with a size and units" % abstract_file)


# final layout: die, pins and the layers that its wires use
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
ROUTE_LAYER = re.compile(r"(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW|\+\s+RECT|\+\s+POLYGON)\s+(\S+)")
def_scale = None
die = None
layout_pins = {}
routed_layers = set()
section = None
pin = None
pending = []
with open(def_file) as handle:
    for number, line in enumerate(handle, 1):
        where = "%s line %d" % (def_file, number)
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                def_scale = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if len(points) != 2:
                    give_up("%s: only a rectangular die is compared" % where)
                die = tuple(int(value) for point in points for value in point)
            elif re.match(r"^(PINS|NETS|SPECIALNETS)\s+\d+", text):
                section = text.split()[0]
            continue
        if text == "END " + section:
            section = None
            continue
        if section == "PINS":
            match = re.match(r"^-\s+(\S+)", text)
            if match:
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                layout_pins[match.group(1)] = pin
                pending = []
            if pin is None:
                give_up("%s: pin line not understood: %s" % (where, text))
            for keyword, value in re.findall(r"\+\s+(DIRECTION|USE)\s+(\S+)", text):
                pin[keyword.lower()] = value
            if re.search(r"\+\s+PORT\b", text):
                pending = []
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                pending.append((layer, int(x1), int(y1), int(x2), int(y2)))
            if re.search(r"\+\s+(POLYGON|VIA)\b", text):
                give_up("%s: pin shapes other than rectangles are not compared" % where)
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if placed:
                x0, y0, orientation = int(placed.group(2)), int(placed.group(3)), placed.group(4)
                if orientation not in ORIENTATIONS:
                    give_up("%s: orientation %s not understood" % (where, orientation))
                turn = ORIENTATIONS[orientation]
                for layer, x1, y1, x2, y2 in pending:
                    (a, b), (c, d) = turn(x1, y1), turn(x2, y2)
                    pin["shapes"].add((layer, (x0 + min(a, c), y0 + min(b, d), x0 + max(a, c), y0 + max(b, d))))
                pending = []
        else:
            for layer in ROUTE_LAYER.findall(text):
                routed_layers.add(layer)
if die is None or def_scale is None:
    give_up("%s has no die area or units" % def_file)
if section is not None:
    give_up("%s ends inside its %s section" % (def_file, section))
for name, pin in layout_pins.items():
    if not pin["shapes"]:
        give_up("%s: pin %s has no placed shape" % (def_file, name))


# both in database units of the abstract, from the die's lower left corner
def to_abstract(box):
    scaled = [value * lef_scale / def_scale for value in (box[0] - die[0], box[1] - die[1], box[2] - die[0],
                                                             box[3] - die[1])]
    if any(abs(value - round(value)) > 1e-6 for value in scaled):
        give_up("a pin box of %s is off the abstract's grid" % def_file)
    return tuple(int(round(value)) for value in scaled)


die_size = to_abstract(die)[2:]
layout_shapes = {name: {(layer, to_abstract(box)) for layer, box in pin["shapes"]} for name, pin in layout_pins.items()}


def edges(box, size):
    sides = [side for side, touches in (("west", box[0] == 0), ("east", box[2] == size[0]),
                                         ("south", box[1] == 0), ("north", box[3] == size[1])) if touches]
    return "+".join(sides) if sides else "inside"


def microns(value):
    return "%.3f" % (value / lef_scale)


faults = []
if die_size != abstract.size:
    faults.append("die %s x %s um in the layout, %s x %s um in the abstract"
                  % (microns(die_size[0]), microns(die_size[1]), microns(abstract.size[0]), microns(abstract.size[1])))

for name in sorted(set(layout_pins) | set(abstract.pins)):
    if name not in abstract.pins:
        faults.append("pin %s of the layout is not in the abstract" % name)
        continue
    if name not in layout_pins:
        faults.append("pin %s of the abstract is not in the layout" % name)
        continue
    for key in ("direction", "use"):
        if layout_pins[name][key] != abstract.pins[name][key]:
            faults.append("pin %s: %s %s in the layout, %s in the abstract"
                          % (name, key, layout_pins[name][key], abstract.pins[name][key]))
    layout_set = layout_shapes[name]
    abstract_set = abstract.pins[name]["shapes"]
    for layer, box in sorted(layout_set - abstract_set):
        faults.append("pin %s: %s %s (%s) of the layout is not in the abstract"
                      % (name, layer, " ".join(microns(value) for value in box), edges(box, die_size)))
    for layer, box in sorted(abstract_set - layout_set):
        faults.append("pin %s: %s %s (%s) of the abstract is not in the layout"
                      % (name, layer, " ".join(microns(value) for value in box), edges(box, abstract.size)))

# Every routing layer that the layout uses must be blocked over the whole die,
# and the abstract blocks no other routing layer.
full_die = (0, 0) + abstract.size
blocked = {layer for layer, box in abstract.obstructions if box == full_die}
for layer, box in abstract.obstructions:
    if box[0] < 0 or box[1] < 0 or box[2] > abstract.size[0] or box[3] > abstract.size[1]:
        faults.append("obstruction on %s reaches outside the die" % layer)
routed = routed_layers & routing_layers
unknown = routed_layers - routing_layers
if unknown:
    give_up("%s routes on layers that %s does not define as routing layers: %s"
            % (def_file, tech_file, " ".join(sorted(unknown))))
for layer in sorted(routed - blocked):
    faults.append("routing layer %s is used in the layout and not blocked over the die" % layer)
for layer in sorted((blocked & routing_layers) - routed):
    faults.append("routing layer %s is blocked but not used in the layout" % layer)

# summary
print("%-28s %-22s %s" % ("", "abstract", "layout"))
print("%-28s %-22s %s" % ("die (um)", "%s x %s" % tuple(microns(value) for value in abstract.size),
                          "%s x %s" % tuple(microns(value) for value in die_size)))
print("%-28s %-22d %d" % ("pins", len(abstract.pins), len(layout_pins)))
counts = {}
for source, pins in (("abstract", {name: pin["shapes"] for name, pin in abstract.pins.items()}),
                     ("layout", layout_shapes)):
    for name, shapes in pins.items():
        for layer, box in shapes:
            key = (edges(box, abstract.size), layer)
            counts.setdefault(key, {"abstract": 0, "layout": 0})[source] += 1
for (edge, layer), count in sorted(counts.items()):
    print("%-28s %-22d %d" % ("  pin shapes %s %s" % (edge, layer), count["abstract"], count["layout"]))
order = sorted(routing_layers, key=lambda name: (len(name), name))
print("%-28s %s" % ("blocked over the die", " ".join(name for name in order if name in blocked)))
print("%-28s %s" % ("routed in the layout", " ".join(name for name in order if name in routed)))
for fault in faults[:20]:
    print("fault: " + fault)
if len(faults) > 20:
    print("fault: %d more" % (len(faults) - 20))
if faults:
    print("CHECK %s FAIL faults=%d" % (CHECK, len(faults)))
    sys.exit(1)
print("CHECK %s PASS" % CHECK)
