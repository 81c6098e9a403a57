#!/usr/bin/env python3
# usage: abstract_compare.py ABSTRACT.lef REFERENCE.lef
# A new layout of the block keeps the outline and the pins of the reference release, so that the top level takes it
# without change. Obstructions may differ, and their differences are listed only.
import os
import sys
import traceback
from decimal import Decimal, InvalidOperation

CHECKS = ("abstract_size", "abstract_pins")


def give_up(reason):
    print("abstract_compare: %s" % reason)
    for check in CHECKS:
        print("CHECK %s FAIL error" % check)
    sys.exit(2)


# a crash is a check that could not run, never a miss
def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    for check in CHECKS:
        print("CHECK %s FAIL error" % check, flush=True)
    os._exit(2)


sys.excepthook = crash

SKIPPED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SYMMETRY", "SITE")
TERMINATED = ("DATABASE", "SIZE", "ORIGIN", "DIRECTION", "USE", "SHAPE", "LAYER", "RECT")


class Abstract:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.pins = {}
        self.obstructions = {}


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        give_up("%s: number %s not understood" % (where, text))


def read_abstract(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        give_up("cannot read %s: %s" % (path, error))

    abstract = Abstract(path)
    block = None
    pin = None
    port = None
    layer = None
    for line_number, line in enumerate(lines, 1):
        where = "%s line %d" % (path, line_number)
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        statement = words[:-1] if words[-1] == ";" else words
        if keyword in TERMINATED and words[-1] != ";":
            give_up("%s: unparsed line: %s" % (where, line.strip()))

        if keyword in SKIPPED and block in (None, "macro"):
            continue
        if keyword == "UNITS" and block is None and len(words) == 1:
            block = "units"
        elif keyword == "DATABASE" and block == "units" and statement[1:2] == ["MICRONS"] and len(statement) == 3:
            continue
        elif keyword == "MACRO" and block is None and len(words) == 2:
            if abstract.name is not None:
                give_up("%s: a second macro %s" % (where, words[1]))
            abstract.name = words[1]
            block = "macro"
        elif keyword == "SIZE" and block == "macro" and len(statement) == 4 and statement[2] == "BY":
            abstract.size = (number(statement[1], where), number(statement[3], where))
        elif keyword == "ORIGIN" and block == "macro" and len(statement) == 3:
            abstract.origin = (number(statement[1], where), number(statement[2], where))
        elif keyword == "PIN" and block == "macro" and len(words) == 2:
            if words[1] in abstract.pins:
                give_up("%s: pin %s given twice" % (where, words[1]))
            pin = {"direction": None, "use": "SIGNAL", "shape": None, "ports": []}
            abstract.pins[words[1]] = pin
            block = "pin"
        elif keyword in ("DIRECTION", "USE", "SHAPE") and block == "pin" and len(statement) == 2:
            pin[keyword.lower()] = statement[1]
        elif keyword == "PORT" and block == "pin" and len(words) == 1:
            port = set()
            pin["ports"].append(port)
            layer = None
            block = "port"
        elif keyword == "OBS" and block == "macro" and len(words) == 1:
            layer = None
            block = "obs"
        elif keyword == "LAYER" and block in ("port", "obs") and len(statement) == 2:
            layer = statement[1]
        elif keyword == "RECT" and block in ("port", "obs") and layer is not None and len(statement) == 5:
            x1, y1, x2, y2 = (number(value, where) for value in statement[1:])
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if block == "port":
                port.add((layer, box))
            else:
                abstract.obstructions.setdefault(layer, set()).add(box)
        elif keyword == "END" and block == "units" and words[1:] == ["UNITS"]:
            block = None
        elif keyword == "END" and block in ("port", "obs") and len(words) == 1:
            block = "pin" if block == "port" else "macro"
        elif keyword == "END" and block == "pin" and len(words) == 2 and words[1] in abstract.pins \
                and abstract.pins[words[1]] is pin:
            pin = None
            block = "macro"
        elif keyword == "END" and block == "macro" and words[1:] == [abstract.name]:
            block = None
        elif keyword == "END" and block is None and words[1:] == ["LIBRARY"]:
            continue
        else:
            give_up("%s: unparsed line: %s" % (where, line.strip()))

    if block is not None:
        give_up("%s ends inside a %s statement" % (path, block))
    if abstract.name is None or abstract.size is None:
        give_up("%s has no macro with a size" % path)
    return abstract


def area(boxes):
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)


def text_box(layer, box):
    return "%s %s" % (layer, " ".join(str(value) for value in box))


def main(arguments):
    if len(arguments) != 2:
        give_up("usage: abstract_compare.py ABSTRACT.lef REFERENCE.lef")
    abstract = read_abstract(arguments[0])
    reference = read_abstract(arguments[1])
    print("abstract_compare: %s against %s" % (abstract.path, reference.path))

    # outline
    outline_faults = []
    if abstract.name != reference.name:
        outline_faults.append("macro %s, reference %s" % (abstract.name, reference.name))
    for key in ("size", "origin"):
        new, old = getattr(abstract, key), getattr(reference, key)
        print("%-8s %-24s reference %s" % (key, "%s %s" % new, "%s %s" % old))
        if new != old:
            outline_faults.append("%s %s %s, reference %s %s" % ((key,) + new + old))

    # pins, their direction, use and every port shape
    pin_faults = []
    for name in sorted(set(abstract.pins) | set(reference.pins)):
        if name not in abstract.pins:
            pin_faults.append("pin %s of the reference is missing" % name)
            continue
        if name not in reference.pins:
            pin_faults.append("pin %s is not in the reference" % name)
            continue
        new, old = abstract.pins[name], reference.pins[name]
        for key in ("direction", "use", "shape"):
            if new[key] != old[key]:
                pin_faults.append("pin %s: %s %s, reference %s" % (name, key, new[key], old[key]))
        new_shapes = set().union(*new["ports"])
        old_shapes = set().union(*old["ports"])
        for layer, box in sorted(new_shapes - old_shapes):
            pin_faults.append("pin %s: %s is not in the reference" % (name, text_box(layer, box)))
        for layer, box in sorted(old_shapes - new_shapes):
            pin_faults.append("pin %s: %s of the reference is missing" % (name, text_box(layer, box)))
        if new_shapes == old_shapes and sorted(map(sorted, new["ports"])) != sorted(map(sorted, old["ports"])):
            pin_faults.append("pin %s: the same shapes in other ports (%d ports, reference %d)"
                              % (name, len(new["ports"]), len(old["ports"])))
    shapes = sum(len(port) for pin in abstract.pins.values() for port in pin["ports"])
    reference_shapes = sum(len(port) for pin in reference.pins.values() for port in pin["ports"])
    print("pins     %-24s reference %d, %d shapes" % ("%d, %d shapes" % (len(abstract.pins), shapes),
                                                     len(reference.pins), reference_shapes))

    # obstructions, listed and not judged
    for layer in sorted(set(abstract.obstructions) | set(reference.obstructions)):
        new = abstract.obstructions.get(layer, set())
        old = reference.obstructions.get(layer, set())
        added, removed = new - old, old - new
        print("obs %-8s rectangles %d, reference %d, only in the abstract %d (%s um2), only in the reference %d (%s um2)"
              % (layer, len(new), len(old), len(added), area(added), len(removed), area(removed)))

    for fault in outline_faults + pin_faults[:20]:
        print("fault: " + fault)
    if len(pin_faults) > 20:
        print("fault: %d more pin differences" % (len(pin_faults) - 20))
    if outline_faults:
        print("CHECK abstract_size FAIL faults=%d" % len(outline_faults))
    else:
        print("CHECK abstract_size PASS size=%s,%s" % abstract.size)
    if pin_faults:
        print("CHECK abstract_pins FAIL faults=%d pins=%d" % (len(pin_faults), len(abstract.pins)))
    else:
        print("CHECK abstract_pins PASS pins=%d shapes=%d" % (len(abstract.pins), shapes))
    sys.exit(1 if outline_faults or pin_faults else 0)


main(sys.argv[1:])
