#!/usr/bin/env python3
# usage: abstract_compare.py [--outline] ABSTRACT.lef REFERENCE.lef
# A new layout of the block keeps the outline and the pins of the reference release, so that the top level takes it
# without change. Obstructions may differ, and their differences are listed only.
import os
import sys
import traceback
from decimal import Decimal, InvalidOperation

OUTLINE = "--outline" in sys.argv[1:2]
CHECKS = ("abstract_size", "abstract_pins") + (("abstract_obs",) if OUTLINE else ())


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


def outline_box(abstract):
    x, y = abstract.origin
    return (x, y, x + abstract.size[0], y + abstract.size[1])


def pin_boxes(pin):
    return sorted(set().union(*pin["ports"])) if pin["ports"] else []


def bounding_box(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# the die edge that a pin's shapes touch, and its place along that edge
def pin_side(abstract, pin):
    boxes = [box for layer, box in pin_boxes(pin)]
    if not boxes:
        return None, None
    lx, ly, ux, uy = bounding_box(boxes)
    west, south, east, north = outline_box(abstract)
    sides = [side for side, touches in (("west", lx == west), ("east", ux == east), ("south", ly == south),
                                        ("north", uy == north)) if touches]
    if len(sides) != 1:
        return "+".join(sides) or None, None
    along = (ly + uy) / 2 if sides[0] in ("west", "east") else (lx + ux) / 2
    return sides[0], along


def shape_sizes(pin):
    return sorted((layer, box[2] - box[0], box[3] - box[1]) for layer, box in pin_boxes(pin))


def strap_widths(pin):
    return sorted(set((layer, min(box[2] - box[0], box[3] - box[1])) for layer, box in pin_boxes(pin)))


# whether the rectangles of a layer cover the whole outline, on the grid of their own edges
def covers(boxes, outline):
    boxes = [box for box in boxes if box[0] < outline[2] and box[2] > outline[0]
             and box[1] < outline[3] and box[3] > outline[1]]
    xs = sorted(set([outline[0], outline[2]] + [min(max(box[0], outline[0]), outline[2]) for box in boxes]
                    + [min(max(box[2], outline[0]), outline[2]) for box in boxes]))
    ys = sorted(set([outline[1], outline[3]] + [min(max(box[1], outline[1]), outline[3]) for box in boxes]
                    + [min(max(box[3], outline[1]), outline[3]) for box in boxes]))
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(box[0] <= x1 and box[2] >= x2 and box[1] <= y1 and box[3] >= y2 for box in boxes):
                return False
    return True


# A block on a new outline in the reference's place may change its size and pin positions, which are listed. Each pin
# keeps its side, its order along the side, its layers and its shapes' widths and heights, and the obstructions still
# cover the whole block on every layer that covers the reference.
def compare_outline(abstract, reference):
    # outline: the size is listed, the macro and its origin are held
    outline_faults = []
    if abstract.name != reference.name:
        outline_faults.append("macro %s, reference %s" % (abstract.name, reference.name))
    if abstract.origin != reference.origin:
        outline_faults.append("origin %s %s, reference %s %s" % (abstract.origin + reference.origin))
    print("size     %s %s -> %s %s um" % (reference.size + abstract.size))
    print("origin   %-24s reference %s" % ("%s %s" % abstract.origin, "%s %s" % reference.origin))

    # pins: direction, use and shapes of every pin; side, order and position of the signal pins
    pin_faults = []
    positions = []
    order = {}
    reference_order = {}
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
        if old["use"] in ("POWER", "GROUND"):
            if strap_widths(new) != strap_widths(old):
                pin_faults.append("pin %s: straps %s, reference %s" % (
                    name, " ".join("%s %s" % width for width in strap_widths(new)),
                    " ".join("%s %s" % width for width in strap_widths(old))))
            positions.append("position %s supply %s: %d -> %d rectangles" % (
                name, ",".join(sorted(set(layer for layer, width in strap_widths(old)))),
                len(pin_boxes(old)), len(pin_boxes(new))))
            continue
        side, along = pin_side(abstract, new)
        old_side, old_along = pin_side(reference, old)
        if old_side not in ("west", "east", "south", "north"):
            pin_faults.append("pin %s: on no single edge of the reference (%s)" % (name, old_side))
            continue
        if side != old_side:
            place = "the %s edge" % side if side in ("west", "east", "south", "north") else "no single edge"
            pin_faults.append("pin %s: on %s, reference the %s edge" % (name, place, old_side))
        else:
            order.setdefault(side, []).append((along, name))
            reference_order.setdefault(side, []).append((old_along, name))
        if shape_sizes(new) != shape_sizes(old):
            pin_faults.append("pin %s: shapes %s, reference %s" % (
                name, " ".join("%s %sx%s" % size for size in shape_sizes(new)),
                " ".join("%s %sx%s" % size for size in shape_sizes(old))))
        if len(new["ports"]) != len(old["ports"]):
            pin_faults.append("pin %s: %d ports, reference %d" % (name, len(new["ports"]), len(old["ports"])))
        if pin_boxes(new) and pin_boxes(old):
            new_box = bounding_box([box for layer, box in pin_boxes(new)])
            old_box = bounding_box([box for layer, box in pin_boxes(old)])
            positions.append("position %s %s %s: %s %s -> %s %s um" % (
                name, old_side, ",".join(sorted(set(layer for layer, box in pin_boxes(old)))),
                old_box[0], old_box[1], new_box[0], new_box[1]))

    # pins that stay on their side keep their order along it
    for side in ("west", "east", "south", "north"):
        names = [name for along, name in sorted(order.get(side, []))]
        reference_names = [name for along, name in sorted(reference_order.get(side, []))]
        if len(set(along for along, name in order.get(side, []))) != len(names):
            pin_faults.append("%s edge: two pins at one place" % side)
        places = [index for index, (new, old) in enumerate(zip(names, reference_names)) if new != old]
        if places:
            pin_faults.append("%s edge: order differs at %d places, first %s where the reference has %s" % (
                side, len(places), names[places[0]], reference_names[places[0]]))
        print("pins     %-6s %d in order" % (side, len(names) - len(places)))
    shapes = sum(len(port) for pin in abstract.pins.values() for port in pin["ports"])
    reference_shapes = sum(len(port) for pin in reference.pins.values() for port in pin["ports"])
    print("pins     %-24s reference %d, %d shapes" % ("%d, %d shapes" % (len(abstract.pins), shapes),
                                                     len(reference.pins), reference_shapes))
    for line in positions:
        print(line)

    # obstructions: every layer that covers the reference's outline covers the new one
    obstruction_faults = []
    covered = 0
    for layer in sorted(set(abstract.obstructions) | set(reference.obstructions)):
        new = abstract.obstructions.get(layer, set())
        old = reference.obstructions.get(layer, set())
        whole = covers(new, outline_box(abstract))
        reference_whole = covers(old, outline_box(reference))
        print("obs %-8s rectangles %d, reference %d, whole block %s, reference %s"
              % (layer, len(new), len(old), "yes" if whole else "no", "yes" if reference_whole else "no"))
        if reference_whole:
            covered += 1
            if not whole:
                obstruction_faults.append("obstruction on %s does not cover the block" % layer)

    for fault in outline_faults + pin_faults[:20] + obstruction_faults:
        print("fault: " + fault)
    if len(pin_faults) > 20:
        print("fault: %d more pin differences" % (len(pin_faults) - 20))
    if outline_faults:
        print("CHECK abstract_size FAIL faults=%d" % len(outline_faults))
    else:
        print("CHECK abstract_size PASS size=%s,%s reference=%s,%s" % (abstract.size + reference.size))
    if pin_faults:
        print("CHECK abstract_pins FAIL faults=%d pins=%d" % (len(pin_faults), len(abstract.pins)))
    else:
        print("CHECK abstract_pins PASS pins=%d shapes=%d" % (len(abstract.pins), shapes))
    if obstruction_faults or not covered:
        print("CHECK abstract_obs FAIL faults=%d layers=%d" % (len(obstruction_faults), covered))
    else:
        print("CHECK abstract_obs PASS layers=%d" % covered)
    sys.exit(1 if outline_faults or pin_faults or obstruction_faults or not covered else 0)


def main(arguments):
    if OUTLINE:
        arguments = arguments[1:]
    if len(arguments) != 2:
        give_up("usage: abstract_compare.py [--outline] ABSTRACT.lef REFERENCE.lef")
    abstract = read_abstract(arguments[0])
    reference = read_abstract(arguments[1])
    print("abstract_compare: %s against %s%s" % (abstract.path, reference.path, " on a new outline" if OUTLINE else ""))
    if OUTLINE:
        compare_outline(abstract, reference)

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
