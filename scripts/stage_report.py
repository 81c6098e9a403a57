#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from period_report import PAIRS, interface, kind_name, number, read_table, table  # noqa: E402

# the derivative's select groups: the facing pair and the short column (doc/floorplan.rst, section Derivative)
GROUPS_B8 = {"pair": range(0, 6), "short": range(6, 8)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder of one stage's timing session")
    parser.add_argument("--tag", default="func_SS_800")
    parser.add_argument("--level", default="sl_resync")
    arguments = parser.parse_args()
    folder, tag = arguments.folder, arguments.tag

    endpoints = read_table(folder / f"endpoints_{tag}.tsv")
    rows = []
    for check in ("setup", "hold"):
        slacks = [number(entry["slack"]) for entry in endpoints if entry["check"] == check]
        failing = [number(entry["slack"]) for entry in endpoints if entry["check"] == check and entry["failing"] == "1"]
        rows.append([check, len(slacks), len(failing), f"{min(slacks):.1f}", f"{sum(failing):.1f}"])
    table(f"{tag}: endpoints (ps)", ["check", "endpoints", "failing", "WNS", "TNS"], rows)

    by_unit = defaultdict(list)
    by_group = defaultdict(list)
    for entry in endpoints:
        if entry["check"] != "setup":
            continue
        slack = (number(entry["slack"]), entry["failing"] == "1")
        by_unit[entry["end_unit"] if entry["end_kind"] != "port" else "ports"].append(slack)
        clock = entry["capture"] if entry["capture"] != "none" else "delay bound"
        by_group[f"{clock}: {kind_name(entry['start_kind'], 'start')} to {kind_name(entry['end_kind'], 'end')}"].append(slack)
    for title, groups in (("unit", by_unit), ("path group", by_group)):
        rows = []
        for name, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
            failing = [slack for slack, missed in slacks if missed]
            rows.append([name, len(slacks), len(failing), f"{min(slack for slack, _ in slacks):.1f}",
                         f"{sum(failing):.1f}"])
        table(f"{tag}: setup by {title}", [title, "endpoints", "failing", "WNS", "TNS"], rows)

    parts = read_table(folder / f"unit_paths_{tag}.tsv")
    rows = [[entry["unit"], entry["slack"], entry["start"], entry["end"], entry["cells"], entry["wires"],
             entry["cell_count"], entry["reach_um"], entry["max_fanout"]]
            for entry in sorted(parts, key=lambda entry: number(entry["slack"])) if entry["rank"] == "1"]
    table(f"{tag}: worst setup path of each unit (ps, um)",
          ["unit", "slack", "start", "end", "cells", "wires", "levels", "reach", "fanout"], rows)

    groups = defaultdict(list)
    for entry in read_table(folder / f"ports_{tag}.tsv"):
        if entry["setup"] != "untimed":
            groups[interface(entry["port"])].append((number(entry["setup"]), entry["port"]))
    rows = [[name, len(values), sum(value < 0 for value, _ in values), f"{min(values)[0]:.1f}", min(values)[1]]
            for name, values in sorted(groups.items())]
    table(f"{tag}: setup of the ports by interface (ps)", ["interface", "ports", "failing", "worst", "at"], rows)

    registers = read_table(folder / f"port_registers_{tag}.tsv")
    arrivals = [number(entry["arrival"]) for entry in registers]
    mean = sum(arrivals) / len(arrivals)
    by_interface = defaultdict(list)
    for entry in registers:
        for name in entry["interfaces"].split(","):
            by_interface[name].append(number(entry["arrival"]))
    rows = [[name, len(values), f"{sum(values) / len(values):.1f}", f"{sum(values) / len(values) - mean:+.1f}",
             f"{min(values) - mean:+.1f}", f"{max(values) - mean:+.1f}"] for name, values in sorted(by_interface.items())]
    rows.append(["all", len(arrivals), f"{mean:.1f}", "+0.0", f"{min(arrivals) - mean:+.1f}", f"{max(arrivals) - mean:+.1f}"])
    table(f"{tag}: clock arrival at the port registers against their mean (ps)",
          ["interface", "registers", "mean", "offset", "earliest", "latest"], rows)

    groups = PAIRS if arguments.level == "sl_resync" else GROUPS_B8
    rows = []
    for entry in read_table(folder / f"store_read_{tag}.tsv"):
        bank = int(entry["bank"])
        group = next(name for name, banks in groups.items() if bank in banks)
        rows.append([bank, entry["half"], group, entry["slack"], entry["end"], entry["cells"], entry["wires"],
                     entry["cell_count"], entry["reach_um"]])
    rows.sort(key=lambda row: (row[0], row[1]))
    table(f"{tag}: store read path of each bank half, worst bit (ps, um)",
          ["bank", "half", "group", "slack", "register", "cells", "wires", "levels", "reach"], rows)
    worst = min(number(row[3]) for row in rows)
    print(f"\nstore read: worst bank half {worst:.1f} ps, "
          f"halves failing {sum(number(row[3]) < 0 for row in rows)} of {len(rows)}")


if __name__ == "__main__":
    main()
