#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

BINS = [-100, -75, -50, -25, 0, 25, 50, 100, 200]
# the bank columns of the floorplan, three pairs facing a channel each (doc/floorplan.rst, section Symbol store)
PAIRS = {"west": range(0, 6), "middle": range(6, 10), "east": range(10, 16)}
TIMING_CHECKS = ["corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions"]


def fail(message):
    print(f"period_report: {message}", file=sys.stderr)
    sys.exit(2)


def read_table(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        rows = []
        for row in reader:
            if None in row or None in row.values():
                fail(f"{path}:{reader.line_num}: torn line")
            rows.append(row)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed number {text!r}")


def interface(port):
    for pattern, name in [(r"rx\d_data", "lane data"), (r"rx\d_sync_n", "SYNC~"), (r"rx\d_rst_n|core_rst_n", "resets"),
                          (r"fft_out_ready|dmrs_in_(data|valid)", "FFT inputs"),
                          (r"fft_out_(data|valid)|dmrs_in_ready", "FFT outputs"),
                          (r"pkt_in_(data|valid|last)|pkt_out_ready", "L1 inputs"),
                          (r"pkt_out_(data|valid|last)|pkt_in_ready", "L1 outputs"), (r"agc_", "gain outputs"),
                          (r"scan_in", "scan_in"), (r"scan_out", "scan_out"), (r"scan_mode|scan_en", "test modes"), (r"scan_clk", "scan clock")]:
        if re.match(pattern, port):
            return name
    return "other"


def kind_name(kind, side):
    if kind == "port":
        return "input" if side == "start" else "output"
    return {"gate": "clock gate enable", "reset": "reset (recovery)"}.get(kind, kind)


def histogram(slacks):
    counts = [0] * (len(BINS) + 1)
    for slack in slacks:
        index = 0
        while index < len(BINS) and slack >= BINS[index]:
            index += 1
        counts[index] += 1
    return counts


def bin_labels():
    labels = [f"< {BINS[0]}"]
    labels += [f"{low} to {high}" for low, high in zip(BINS, BINS[1:])]
    labels.append(f">= {BINS[-1]}")
    return labels


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def signoff_section(folder):
    report_file = folder / "report.json"
    if not report_file.is_file():
        fail(f"the sign-off run left no {report_file}")
    report = json.loads(report_file.read_text())
    checks = report.get("checks", {})
    missing = [name for name in TIMING_CHECKS if name not in checks]
    if missing:
        fail(f"the sign-off run has no result for {', '.join(missing)}")
    print(f"sign-off run {folder}: verdict {report.get('verdict')}")
    rows = [[name, checks[name]["status"], sum(item["status"] == "pass" for item in checks[name].get("items", [])),
             len(checks[name].get("items", []))] for name in TIMING_CHECKS]
    table("timing checks", ["check", "status", "items passed", "items"], rows)
    others = [name for name in TIMING_CHECKS if checks[name]["status"] not in ("pass", "n/a") and name != "slack"]
    for name in TIMING_CHECKS:
        for item in checks[name].get("items", []):
            if item["status"] != "pass":
                print(f"  {name} {item['status']} {item['name']}: {item['text']}")
    figures = report.get("figures", {})
    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                fail(f"the sign-off run has no slack figures for {mode} {corner}")
            rows.append([mode, corner, f"{setup * 1000:.1f}", f"{hold * 1000:.1f}"])
    table("sign-off slack figures (ps)", ["mode", "corner", "setup", "hold"], rows)
    print(f"  period_ns {figures.get('period_ns')}")
    return others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder of the timing sessions")
    parser.add_argument("--signoff", type=Path, help="folder of the sign-off run")
    parser.add_argument("--period", default="800")
    parser.add_argument("--base", default="941")
    parser.add_argument("--reference", type=Path, help="folder of the reference layout's sessions")
    arguments = parser.parse_args()
    folder = arguments.folder
    period, base = arguments.period, arguments.base

    others = signoff_section(arguments.signoff) if arguments.signoff else []

    # sessions
    tags = [f"func_{corner}_{value}" for value in (period, base) for corner in ("SS", "TT", "FF")]
    tags += [f"shift_{corner}" for corner in ("SS", "TT", "FF")]
    endpoints = {tag: read_table(folder / f"endpoints_{tag}.tsv") for tag in tags}
    rows = []
    for tag in tags:
        row = [tag]
        for check in ("setup", "hold"):
            slacks = [number(entry["slack"]) for entry in endpoints[tag] if entry["check"] == check]
            failing = [number(entry["slack"]) for entry in endpoints[tag]
                       if entry["check"] == check and entry["failing"] == "1"]
            row += [len(slacks), len(failing), f"{min(slacks):.1f}", f"{sum(failing):.1f}"]
        rows.append(row)
    table("sessions: endpoints, failing endpoints, worst and total negative slack (ps)",
          ["session", "setup ends", "failing", "WNS", "TNS", "hold ends", "failing", "WNS", "TNS"], rows)

    # failing endpoints by unit and by path group
    for corner in ("SS", "TT", "FF"):
        tag = f"func_{corner}_{period}"
        by_unit = defaultdict(list)
        by_group = defaultdict(list)
        for entry in endpoints[tag]:
            if entry["check"] != "setup":
                continue
            slack = (number(entry["slack"]), entry["failing"] == "1")
            unit = entry["end_unit"] if entry["end_kind"] != "port" else "ports"
            clock = entry["capture"] if entry["capture"] != "none" else "delay bound"
            group = f"{clock}: {kind_name(entry['start_kind'], 'start')} to {kind_name(entry['end_kind'], 'end')}"
            by_unit[unit].append(slack)
            by_group[group].append(slack)
        for title, groups in (("unit", by_unit), ("path group", by_group)):
            rows = []
            for name, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
                failing = [slack for slack, missed in slacks if missed]
                worst = min(slack for slack, _ in slacks)
                rows.append([name, len(slacks), len(failing), f"{worst:.1f}", f"{sum(failing):.1f}"])
            table(f"{tag}: setup by {title}", [title, "endpoints", "failing", "WNS", "TNS"], rows)

    # histograms
    rows = []
    for tag in tags:
        # a failing endpoint whose slack rounds to 0.00 goes into the last failing bin
        counts = histogram([min(number(entry["slack"]), -1e-6) if entry["failing"] == "1" else number(entry["slack"])
                            for entry in endpoints[tag] if entry["check"] == "setup"])
        rows.append([tag] + counts)
    table("setup slack histogram (endpoints a bin, ps)", ["session"] + bin_labels(), rows)

    # worst paths of each unit
    parts = read_table(folder / f"unit_paths_func_SS_{period}.tsv")
    rows = [[entry["unit"], entry["rank"], entry["slack"], entry["start"], entry["end"], entry["launch_clock"],
             entry["clock_to_output"], entry["cells"], entry["wires"], entry["cell_count"], entry["reach_um"],
             entry["max_fanout"], entry["capture_clock"]]
            for entry in sorted(parts, key=lambda entry: (parts_worst(parts, entry["unit"]), int(entry["rank"])))
            if int(entry["rank"]) <= 3]
    table(f"func_SS_{period}: worst setup paths of each unit (ps, um)",
          ["unit", "rank", "slack", "start", "end", "launch", "clock-Q", "cells", "wires", "levels", "reach",
           "fanout", "capture"], rows)

    # ports
    for tag in (f"func_SS_{base}", f"func_SS_{period}", f"func_TT_{period}", f"func_FF_{period}"):
        groups = defaultdict(lambda: {"setup": [], "hold": [], "untimed": 0})
        for entry in read_table(folder / f"ports_{tag}.tsv"):
            group = groups[interface(entry["port"])]
            if entry["setup"] == "untimed" and entry["hold"] == "untimed":
                group["untimed"] += 1
            for check in ("setup", "hold"):
                if entry[check] != "untimed":
                    group[check].append((number(entry[check]), entry["port"]))
        rows = []
        for name, group in sorted(groups.items()):
            row = [name]
            for check in ("setup", "hold"):
                values = group[check]
                if values:
                    worst = min(values)
                    row += [len(values), sum(value < 0 for value, _ in values), f"{worst[0]:.1f}", worst[1]]
                else:
                    row += [0, 0, "", ""]
            row.append(group["untimed"])
            rows.append(row)
        table(f"{tag}: ports by interface (ports timed, failing, worst slack in ps)",
              ["interface", "setup", "failing", "worst", "at", "hold", "failing", "worst", "at", "untimed"], rows)
    before = {entry["port"]: entry for entry in read_table(folder / f"ports_func_SS_{base}.tsv")}
    rows = []
    for entry in read_table(folder / f"port_paths_func_SS_{period}.tsv"):
        if entry["check"] != "setup":
            continue
        far = entry["end"] if entry["direction"] == "input" else entry["start"]
        rows.append([entry["port"], entry["direction"], before[entry["port"]]["setup"], entry["slack"], entry["arrival"],
                     entry["required"], entry["cells"], entry["wires"], entry["cell_count"], entry["max_fanout"], far])
    table(f"port paths at SS, setup slack at {base} and {period} ps, and the {period} ps path (ps)",
          ["port", "direction", base, period, "arrival", "required", "cells", "wires", "levels", "fanout",
           "register"], rows)

    # store read path of each bank, against the reference layout bit by bit
    store = {f"func_SS_{base}": folder, f"func_SS_{period}": folder}
    bits = {tag: read_bits(where / f"store_bits_{tag}.tsv") for tag, where in store.items()}
    now, later = bits[f"func_SS_{base}"], bits[f"func_SS_{period}"]
    reference = read_bits(arguments.reference / f"store_bits_func_SS_{base}.tsv") if arguments.reference else None
    centers = {name: sum(first_cell(now[(bank, bit)])[0] for bank in banks for bit in range(128)) / (len(banks) * 128)
               for name, banks in PAIRS.items()}
    channel = lambda x: min(centers, key=lambda name: abs(centers[name] - x))
    print("\nstore channels (um, mean x of the first select cell of each column pair): " +
          ", ".join(f"{name} {x:.1f}" for name, x in centers.items()))
    rows = []
    for bank in range(16):
        worst = min(range(128), key=lambda bit: number(now[(bank, bit)]["slack"]))
        row = [bank, f"{min(number(later[(bank, bit)]['slack']) for bit in range(128)):.1f}",
               f"{number(now[(bank, worst)]['slack']):.1f}", worst]
        if reference:
            old, new = reference[(bank, worst)], now[(bank, worst)]
            row.append(f"{min(number(reference[(bank, bit)]['slack']) for bit in range(128)):.1f}")
            row.append(old["slack"])
            for column in ("launch_clock", "cells", "wires", "capture_clock"):
                row.append(f"{number(new[column]) - number(old[column]):+.1f}")
            row.append(f"{old['cell_count']} to {new['cell_count']}")
            row.append(f"{channel(register(old)[0])} to {channel(register(new)[0])}")
            row.append(f"{old['reach_um']} to {new['reach_um']}")
        rows.append(row)
    header = ["bank", f"worst {period}", f"worst {base}", "at bit"]
    if reference:
        header += [f"ref worst {base}", f"ref at bit", "d launch", "d cells", "d wires", "d capture", "levels",
                   "register channel", "reach um"]
    table(f"store read path of each bank at SS (ps); ref is the reference layout, d this layout less the reference "
          f"on the same bit at {base} ps", header, rows)
    if reference:
        rows = []
        for bank in range(16):
            pairs = [(reference[(bank, bit)], now[(bank, bit)]) for bit in range(128)]
            mean = lambda column: sum(number(new[column]) - number(old[column]) for old, new in pairs) / 128
            moved = sum(channel(register(old)[0]) != channel(register(new)[0]) for old, new in pairs)
            rows.append([bank, f"{mean('slack'):+.1f}", f"{mean('launch_clock'):+.1f}", f"{mean('cells'):+.1f}",
                         f"{mean('wires'):+.1f}", f"{mean('capture_clock'):+.1f}", f"{mean('cell_count'):+.2f}",
                         f"{mean('reach_um'):+.1f}"])
        table(f"store read paths, mean over the 128 bits of each bank, this layout less the reference at {base} ps",
              ["bank", "d slack", "d launch", "d cells", "d wires", "d capture", "d levels", "d reach um"], rows)
        for name, side in (("reference", reference), ("this layout", now)):
            counts = defaultdict(int)
            for bit in range(128):
                counts[channel(register(side[(0, bit)])[0])] += 1
            far = [number(side[(bank, bit)]["slack"]) for bank in range(16) for bit in range(128)
                   if {channel(register(side[(bank, bit)])[0]), pair_of(bank)} == {"west", "east"}]
            levels = defaultdict(int)
            for entry in side.values():
                levels[int(entry["cell_count"])] += 1
            print(f"  {name}: read registers by channel {dict(sorted(counts.items()))}; bank paths between the west "
                  f"pair and the east channel {len(far)}, worst {min(far):.1f} ps; cells a path "
                  f"{dict(sorted(levels.items()))}")
        moved = sum(channel(register(reference[(0, bit)])[0]) != channel(register(now[(0, bit)])[0]) for bit in range(128))
        print(f"  read registers in another channel than in the reference: {moved} of 128")

    # macro clock gates
    gates = {tag: {entry["gate"]: entry for entry in read_table(folder / f"macro_gates_{tag}.tsv")}
             for tag in (f"func_SS_{base}", f"func_SS_{period}", f"func_FF_{period}")}
    rows = []
    for name in sorted(gates[f"func_SS_{period}"], key=lambda name: number(gates[f"func_SS_{period}"][name]["setup_slack"])):
        now = gates[f"func_SS_{period}"][name]
        rows.append([name, now["cell"], gates[f"func_SS_{base}"][name]["setup_slack"], now["setup_slack"],
                     now["setup_start"], gates[f"func_FF_{period}"][name]["hold_slack"]])
    table("macro clock gate enables at the latch (ps)",
          ["gate", "cell", f"setup SS {base}", f"setup SS {period}", "launched by", f"hold FF {period}"], rows)

    # hold against the base period
    rows = []
    for corner in ("SS", "TT", "FF"):
        now = {entry["endpoint"]: number(entry["slack"]) for entry in endpoints[f"func_{corner}_{period}"]
               if entry["check"] == "hold"}
        before = {entry["endpoint"]: number(entry["slack"]) for entry in endpoints[f"func_{corner}_{base}"]
                  if entry["check"] == "hold"}
        moved = [name for name in now if name not in before or abs(now[name] - before[name]) > 0.005]
        gone = [name for name in before if name not in now]
        rows.append([corner, f"{min(before.values()):.2f}", f"{min(now.values()):.2f}", len(before), len(now),
                     len(moved), len(gone)])
    table(f"func hold, {base} against {period} ps", ["corner", f"WNS {base}", f"WNS {period}", f"ends {base}",
          f"ends {period}", "ends moved", "ends lost"], rows)

    if others:
        print(f"\nperiod_report: sign-off checks other than slack did not pass: {', '.join(others)}")
        sys.exit(1)


def read_bits(path):
    bits = {(int(entry["bank"]), int(entry["bit"])): entry for entry in read_table(path)}
    if sorted(bits) != [(bank, bit) for bank in range(16) for bit in range(128)]:
        fail(f"{path} lacks read paths of some bank and bit")
    return bits


def place(text):
    match = re.search(r"@([-0-9.]+),([-0-9.]+)$", text)
    if not match:
        fail(f"no place in {text!r}")
    return float(match.group(1)), float(match.group(2))


def first_cell(entry):
    return place(entry["path_cells"].split()[0])


def register(entry):
    return place(entry["path_cells"].split()[-1])


def pair_of(bank):
    return next(name for name, banks in PAIRS.items() if bank in banks)


def parts_worst(parts, unit):
    return min(number(entry["slack"]) for entry in parts if entry["unit"] == unit and entry["rank"] == "1")


if __name__ == "__main__":
    main()
