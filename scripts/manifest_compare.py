#!/usr/bin/env python3
# usage: manifest_compare.py MANIFEST BUILD_DIR
# The manifest names its files under the folder of its final database. Each is looked up under BUILD_DIR instead.
import hashlib
import os
import re
import sys

CHECK = "handoff_compare"
DATABASE_LINE = re.compile(r"^# final database: (\S+), sha256 ([0-9a-f]{64})$")
FILE_LINE = re.compile(r"^(\d+)\s+([0-9a-f]{64})\s+(\S+)$")
HEADER = ["bytes", "sha256", "file"]


def give_up(reason):
    print("%s: %s" % (CHECK, reason))
    print("CHECK %s FAIL error" % CHECK)
    sys.exit(2)


def read_manifest(path):
    database = None
    header = False
    entries = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        give_up(str(error))
    for number, line in enumerate(lines, 1):
        match = DATABASE_LINE.match(line)
        if match:
            if database is not None:
                give_up("%s:%d: a second final database line" % (path, number))
            database = match.group(1)
            entries.append((match.group(1), None, match.group(2)))
            continue
        if line.startswith("# final database"):
            give_up("%s:%d: unparsed line: %s" % (path, number, line))
        if line.startswith("#") or not line.strip():
            continue
        if line.split() == HEADER and not header:
            header = True
            continue
        match = FILE_LINE.match(line)
        if not match or not header:
            give_up("%s:%d: unparsed line: %s" % (path, number, line))
        entries.append((match.group(3), int(match.group(1)), match.group(2)))
    if database is None:
        give_up("%s names no final database" % path)
    if len(entries) < 2:
        give_up("%s lists no views" % path)
    return os.path.dirname(database), entries


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(arguments):
    if len(arguments) != 2:
        give_up("usage: manifest_compare.py MANIFEST BUILD_DIR")
    manifest, build = arguments
    folder, entries = read_manifest(manifest)
    if not os.path.isdir(build):
        give_up("no build folder %s" % build)
    print("%s: %s against %s (%s in the manifest)" % (CHECK, build, manifest, folder))

    misses = 0
    for name, size, digest in entries:
        if not name.startswith(folder + "/"):
            give_up("%s lies outside the manifest's build folder %s" % (name, folder))
        path = os.path.join(build, name[len(folder) + 1:])
        if not os.path.isfile(path):
            result = "missing"
        elif size is not None and os.path.getsize(path) != size:
            result = "size %d, manifest %d" % (os.path.getsize(path), size)
        elif sha256(path) != digest:
            result = "sha256 differs"
        else:
            result = "same"
        if result != "same":
            misses += 1
        print("%-16s %s" % (result if result == "same" else "DIFF " + result, path))

    if misses:
        print("CHECK %s FAIL misses=%d files=%d" % (CHECK, misses, len(entries)))
        sys.exit(1)
    print("CHECK %s PASS files=%d" % (CHECK, len(entries)))


main(sys.argv[1:])
