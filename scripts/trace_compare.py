#!/usr/bin/env python3
# usage: trace_compare.py NAME RELEASE RELEASE_TRACE CURRENT_TRACE [NOTE]
# Compares two port traces of the testbench (+port_trace, gzip), line by line. Exit 0 when equal, 1 when they differ
# or one is empty, 2 when a trace cannot be read.

import gzip
import sys

# fields of a PORTS line after the word itself, in the testbench's order
PORTS = ["cycle", "sync_n", "fft_out_valid", "fft_out_data", "dmrs_in_ready", "pkt_in_ready", "pkt_out_valid",
         "pkt_out_last", "pkt_out_data", "agc_gain0", "agc_gain1", "agc_gain2", "agc_gain3", "agc_strobe", "scan_out"]
SHOWN = 2


def differing_ports(release_line, current_line):
    release_fields = release_line.split()[1:]
    current_fields = current_line.split()[1:]
    if len(release_fields) != len(current_fields) or len(release_fields) != len(PORTS):
        return ["the line format"]
    return [name for name, old, new in zip(PORTS, release_fields, current_fields) if name != "cycle" and old != new]


def main():
    if len(sys.argv) not in (5, 6):
        print("usage: trace_compare.py NAME RELEASE RELEASE_TRACE CURRENT_TRACE [NOTE]", file=sys.stderr)
        return 2
    name, release, release_path, current_path = sys.argv[1:5]
    note = f", {sys.argv[5]}" if len(sys.argv) == 6 and sys.argv[5] else ""

    try:
        with gzip.open(release_path, "rt") as release_trace, gzip.open(current_path, "rt") as current_trace:
            cycles = 0
            shown = []
            first = None
            ended = None
            while True:
                release_line = release_trace.readline().rstrip("\n")
                current_line = current_trace.readline().rstrip("\n")
                if not release_line and not current_line:
                    break
                if not release_line or not current_line:
                    ended = "release" if not release_line else "current"
                    break
                if release_line != current_line:
                    if first is None:
                        first = (release_line.split()[1], differing_ports(release_line, current_line))
                    shown.append((release_line, current_line))
                    if len(shown) == SHOWN:
                        break
                elif first is None:
                    cycles += 1
    except (OSError, EOFError) as error:
        print(f"{name}: trace not read, {error}")
        return 2

    if first is None and ended is None:
        if cycles == 0:
            print(f"{name}: both traces are empty{note}")
            return 1
        print(f"{name}: {cycles} core cycles equal{note}")
        return 0

    if first is not None:
        cycle, ports = first
        print(f"{name}: output ports differ from core cycle {cycle} on {', '.join(ports)}{note}, "
              f"first lines (release {release} <, current >):")
        for release_line, current_line in shown:
            print(f"< {release_line}")
            print(f"> {current_line}")
    else:
        print(f"{name}: the {ended} trace ends after {cycles} equal core cycles{note}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
