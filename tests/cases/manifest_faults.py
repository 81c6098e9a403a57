#!/usr/bin/env python3
# usage: manifest_faults.py MANIFEST FOLDER
# Writes two broken copies of a hand-off manifest: netlist_hash.txt with one digit of the netlist's sha256 changed,
# which the comparison must fail, and torn_line.txt with the typical SPEF line cut short, which it must refuse.
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: manifest_faults.py MANIFEST FOLDER")
manifest, folder = sys.argv[1:]
lines = open(manifest).read().split("\n")
os.makedirs(folder, exist_ok=True)


def find(suffix):
    for index, line in enumerate(lines):
        if line.endswith(suffix) and not line.startswith("#"):
            return index
    sys.exit(f"{manifest}: no line for {suffix}")


netlist = find("/views/sl_resync.v")
fields = lines[netlist].split()
digest = fields[1]
digit = "0" if digest[20] != "0" else "1"
changed = list(lines)
changed[netlist] = lines[netlist].replace(digest, digest[:20] + digit + digest[21:])
with open(os.path.join(folder, "netlist_hash.txt"), "w") as handle:
    handle.write("\n".join(changed))

spef = find("/views/sl_resync_typical.spef")
torn = list(lines)
torn[spef] = lines[spef][:40]
with open(os.path.join(folder, "torn_line.txt"), "w") as handle:
    handle.write("\n".join(torn))
