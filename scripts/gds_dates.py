#!/usr/bin/env python3
# usage: gds_dates.py STREAM.gds
#        gds_dates.py STREAM.gds --set DATES.txt -o OUTPUT.gds
# A dates file holds lines in the form that the first prints, either one a record in stream order, or one a kind
# of record with the name * for every record of that kind.
import os
import re
import struct
import sys

BGNLIB = 0x01
LIBNAME = 0x02
ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06
RECORD_NAMES = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}
NAME_OF = {BGNLIB: LIBNAME, BGNSTR: STRNAME}
DATE = r"(\d+)-(\d+)-(\d+)T(\d+):(\d+):(\d+)"
DATE_LINE = re.compile(r"^(BGNLIB|BGNSTR) (\S+) %s %s$" % (DATE, DATE))


def fail(message):
    print("gds_dates: " + message, file=sys.stderr)
    sys.exit(2)


def date_records(data):
    """Offset of the twelve date values, record type and name of each BGNLIB and BGNSTR, in stream order."""
    records = []
    offset = 0
    pending = None
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            fail("truncated record header at byte %d" % offset)
        length, record_type = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            fail("bad record length %d at byte %d" % (length, offset))
        body = offset + 4
        if record_type in RECORD_NAMES:
            if length != 28:
                fail("%s at byte %d holds %d bytes, not 24" % (RECORD_NAMES[record_type], offset, length - 4))
            pending = (body, record_type)
        elif pending is not None:
            if record_type != NAME_OF[pending[1]]:
                fail("%s at byte %d is not followed by its name" % (RECORD_NAMES[pending[1]], pending[0] - 4))
            name = bytes(data[body:offset + length]).rstrip(b"\0").decode("ascii", "replace")
            records.append((pending[0], pending[1], name))
            pending = None
        offset += length
        if record_type == ENDLIB:
            ended = True
            break
    if not ended:
        fail("no ENDLIB record")
    # anything after ENDLIB must be padding
    if any(data[offset:]):
        fail("data after ENDLIB at byte %d" % offset)
    if not records or records[0][1] != BGNLIB:
        fail("the stream does not begin with BGNLIB")
    return records


def format_line(data, record):
    body, record_type, name = record
    values = struct.unpack_from(">12h", data, body)
    dates = ["%04d-%02d-%02dT%02d:%02d:%02d" % tuple(values[first:first + 6]) for first in (0, 6)]
    return "%s %s %s %s" % (RECORD_NAMES[record_type], name, dates[0], dates[1])


def read_dates(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = DATE_LINE.match(line)
            if not match:
                fail("%s:%d: unparsed line: %s" % (path, number, line))
            values = [int(value) for value in match.groups()[2:]]
            if any(value > 32767 for value in values):
                fail("%s:%d: value out of range" % (path, number))
            entries.append((match.group(1), match.group(2), values))
    return entries


def main(arguments):
    if len(arguments) == 1:
        source, dates_file, output = arguments[0], None, None
    elif len(arguments) == 5 and arguments[1] == "--set" and arguments[3] == "-o":
        source, dates_file, output = arguments[0], arguments[2], arguments[4]
    else:
        fail("usage: gds_dates.py STREAM.gds [--set DATES.txt -o OUTPUT.gds]")

    try:
        with open(source, "rb") as handle:
            data = bytearray(handle.read())
    except OSError as error:
        fail(str(error))
    records = date_records(data)

    if dates_file is None:
        for record in records:
            print(format_line(data, record))
        return

    entries = read_dates(dates_file)
    names = set(entry[1] for entry in entries)
    if "*" in names:
        by_kind = dict((entry[0], entry) for entry in entries)
        if len(names) != 1 or len(by_kind) != len(entries):
            fail("%s mixes named records and *, or gives a kind twice" % dates_file)
        missing = set(RECORD_NAMES[record[1]] for record in records) - set(by_kind)
        if missing:
            fail("%s gives no date for %s" % (dates_file, " ".join(sorted(missing))))
        entries = [by_kind[RECORD_NAMES[record[1]]] for record in records]
        entries = [(kind, record[2], values) for (kind, name, values), record in zip(entries, records)]
    if len(entries) != len(records):
        fail("%s holds %d dated records, %s holds %d" % (dates_file, len(entries), source, len(records)))

    for index, (record, entry) in enumerate(zip(records, entries)):
        body, record_type, name = record
        if (RECORD_NAMES[record_type], name) != entry[:2]:
            fail("record %d is %s %s in the stream and %s %s in %s"
                 % (index + 1, RECORD_NAMES[record_type], name, entry[0], entry[1], dates_file))
        struct.pack_into(">12h", data, body, *entry[2])

    temporary = output + ".dates"
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, output)
    print("gds_dates: %d dates written to %s" % (len(records), output))


main(sys.argv[1:])
