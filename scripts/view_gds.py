#!/usr/bin/env python3
import os
import re
import sys
import traceback

CHECK = "view_gds"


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


try:
    import klayout.db as db
except ImportError as error:
    give_up("the klayout module cannot be loaded: %s" % error)

if len(sys.argv) != 4:
    give_up("usage: view_gds.py LAYOUT.gds ABSTRACT.lef KIT.lyt")
gds_file, abstract_file, technology_file = sys.argv[1:]


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        give_up("cannot read %s: %s" % (path, error))


# layer numbers of the kit's layer map
layer_map = {}
for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", read_text(technology_file)):
    layer_map[name] = (int(layer), int(datatype))
if "DIEAREA" not in layer_map:
    give_up("%s maps no DIEAREA layer" % technology_file)

# abstract: name, size and pin rectangles in microns
name = None
size = None
pins = {}
pin = None
layer = None
in_port = False
for line in read_text(abstract_file).splitlines():
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "MACRO":
        name = words[1]
    elif words[0] == "SIZE" and name is not None:
        size = (float(words[1]), float(words[3]))
    elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
        give_up("%s has an origin other than 0 0" % abstract_file)
    elif words[0] == "PIN":
        pin = words[1]
        pins[pin] = []
    elif words[0] == "PORT" and pin is not None:
        in_port = True
    elif words[0] == "LAYER" and in_port:
        layer = words[1]
    elif words[0] == "RECT" and in_port:
        pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
    elif words[0] == "END":
        if in_port:
            in_port = False
        elif pin is not None and words[1:2] == [pin]:
            pin = None
if name is None or size is None or not pins:
    give_up("%s has no macro with a size and pins" % abstract_file)
for pin, shapes in pins.items():
    for layer, box in shapes:
        for suffix in ("", ".PIN", ".LABEL"):
            if layer + suffix not in layer_map:
                give_up("%s maps no layer %s%s for pin %s" % (technology_file, layer, suffix, pin))

# layout
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    give_up("cannot read %s: %s" % (gds_file, error))
unit = layout.dbu
tops = [cell.name for cell in layout.top_cells()]
faults = []
if tops != [name]:
    faults.append("top cells %s, the abstract names %s" % (" ".join(tops), name))
top = layout.cell(name)
if top is None:
    give_up("%s has no cell %s" % (gds_file, name))


def units(box):
    return tuple(int(round(value / unit)) for value in box)


def microns(box):
    return " ".join("%.3f" % (value * unit) for value in (box.left, box.bottom, box.right, box.top))


def index(layer_name):
    number, datatype = layer_map[layer_name]
    return layout.find_layer(number, datatype)


# outline
outline = db.Box(0, 0, *units(size))
outline_index = index("DIEAREA")
outline_shapes = [] if outline_index is None else list(top.shapes(outline_index).each())
boxes = [shape.box for shape in outline_shapes if shape.is_box()]
if len(outline_shapes) != 1 or boxes != [outline]:
    faults.append("outline on %d/%d is %s, the abstract gives %s"
                  % (layer_map["DIEAREA"] + (" ".join(str(shape) for shape in outline_shapes) or "empty",
                                             microns(outline))))
if not top.bbox().inside(outline):
    faults.append("layout reaches %s, outside the outline %s" % (microns(top.bbox()), microns(outline)))

# pin shapes and labels of the top cell, on every mapped layer
pin_boxes = {}
labels = {}
for layer_name, (number, datatype) in layer_map.items():
    layer_index = layout.find_layer(number, datatype)
    if layer_index is None:
        continue
    base = layer_name.rsplit(".", 1)[0]
    if layer_name.endswith(".PIN"):
        for shape in top.shapes(layer_index).each():
            if not shape.is_box():
                faults.append("pin shape %s on %s is not a rectangle" % (shape, layer_name))
                continue
            pin_boxes.setdefault(base, set()).add(shape.box)
    elif layer_name.endswith(".LABEL"):
        for shape in top.shapes(layer_index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((base, db.Point(shape.text.x, shape.text.y)))

matched = {}
for pin, shapes in sorted(pins.items()):
    label_found = False
    for layer, box in shapes:
        pin_box = db.Box(*units(box))
        if pin_box not in pin_boxes.get(layer, set()):
            faults.append("pin %s: no %s.PIN shape at %s" % (pin, layer, " ".join("%.3f" % value for value in box)))
        matched.setdefault(layer, set()).add(pin_box)
        for label_layer, position in labels.get(pin, []):
            if label_layer == layer and pin_box.contains(position):
                label_found = True
    if not label_found:
        places = ", ".join("%s at %.3f %.3f" % (label_layer, position.x * unit, position.y * unit)
                           for label_layer, position in labels.get(pin, []))
        faults.append("pin %s: no label on its pin shapes%s" % (pin, " (labels: %s)" % places if places else ""))
for layer, found in sorted(pin_boxes.items()):
    for box in sorted(found - matched.get(layer, set()), key=str):
        faults.append("%s.PIN shape %s belongs to no pin of the abstract" % (layer, microns(box)))
for text in sorted(set(labels) - set(pins)):
    faults.append("label %s names no pin of the abstract" % text)

pin_shapes = sum(len(found) for found in pin_boxes.values())
print("top cell            %s" % " ".join(tops))
print("outline (um)        %s" % " ".join(microns(box) for box in boxes))
print("pins of the LEF     %d, with %d shapes" % (len(pins), sum(len(shapes) for shapes in pins.values())))
print("pin shapes in GDS   %d, labels %d" % (pin_shapes, sum(len(found) for found in labels.values())))
for fault in faults[:20]:
    print("fault: " + fault)
if len(faults) > 20:
    print("fault: %d more" % (len(faults) - 20))
if faults:
    print("CHECK %s FAIL faults=%d" % (CHECK, len(faults)))
    sys.exit(1)
print("CHECK %s PASS" % CHECK)
