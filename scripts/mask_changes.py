#!/usr/bin/env python3
"""usage: mask_changes.py BEFORE.gds AFTER.gds LAYER_PROPERTIES.lyp HELD_LAYER...

A held layer is a name of the layer properties (M8, V7) or "base", for every layer that is not routing.
"""

import re
import subprocess
import sys

if len(sys.argv) < 4:
    print(__doc__.strip().splitlines()[0], file=sys.stderr)
    sys.exit(2)
before, after, properties = sys.argv[1:4]
held = set(sys.argv[4:])

# layer names by number, drawing datatype
names = {}
with open(properties) as handle:
    text = handle.read()
for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)[^<]*</name>\s*<source>\s*(\d+)/(\d+)@\d+\s*</source>",
                                      text):
    names.setdefault((int(layer), int(datatype)), name)
if not names:
    print("mask_changes: no layer names in %s" % properties, file=sys.stderr)
    sys.exit(2)

metals = ["M%d" % index for index in range(1, 10)]
vias = ["V%d" % index for index in range(0, 10)]
routing = set(metals + vias) - {"V0"}


def is_base(name):
    return name not in routing


# hierarchical XOR, one line for each layer that differs
command = ["strmxor", "-u", "-n", "4", before, after]
result = subprocess.run(command, capture_output=True, text=True)
if result.returncode not in (0, 1):
    print("mask_changes: strmxor exit %d: %s" % (result.returncode, result.stderr.strip()[-400:]), file=sys.stderr)
    sys.exit(2)

differing = {}
for line in result.stdout.splitlines():
    line = line.strip()
    if not line or line.startswith(("Result summary", "Layer ", "---", "No differences")):
        continue
    match = re.match(r"^(\d+)/(\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)$", line)
    if not match:
        print("mask_changes: unread line of strmxor: %s" % line, file=sys.stderr)
        sys.exit(2)
    differing[(int(match.group(1)), int(match.group(2)))] = match.group(4)
if result.returncode == 1 and not differing:
    print("mask_changes: strmxor found differences but listed no layer", file=sys.stderr)
    sys.exit(2)

# one row for each drawing layer of the kit, then the other datatypes that differ
failures = 0
print("%-8s %-9s %-10s %s" % ("layer", "gds", "status", "xor"))
for (layer, datatype), name in sorted(names.items(), key=lambda item: item[0]):
    if datatype != 0:
        continue
    changed = (layer, datatype) in differing
    hold = name in held or ("base" in held and is_base(name))
    status = "changed" if changed else "unchanged"
    if changed and hold:
        status = "CHANGED, held"
        failures += 1
    print("%-8s %-9s %-10s %s" % (name, "%d/%d" % (layer, datatype), status, differing.get((layer, datatype), "0")))
for (layer, datatype), count in sorted(differing.items()):
    if datatype != 0:
        name = names.get((layer, datatype), "?")
        print("%-8s %-9s %-10s %s" % (name, "%d/%d" % (layer, datatype), "changed", count))
        if name in held or ("base" in held and is_base(name)):
            failures += 1

changed_masks = sorted({names.get(key, "?") for key in differing if key[1] == 0})
print("CHECK masks %s changed=%s" % ("PASS" if failures == 0 else "FAIL", ",".join(changed_masks) or "none"))
sys.exit(1 if failures else 0)
