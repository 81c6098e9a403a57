#!/usr/bin/env python3
# usage: power_faults.py SIGNOFF_FOLDER FOLDER
# Writes two broken copies of a sign-off folder's power results under FOLDER, each with the line in expected.txt
# by which the power breakdown must refuse it. Unchanged files are linked, not copied.
import json
import os
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: power_faults.py SIGNOFF_FOLDER FOLDER")
source, folder = (os.path.abspath(path) for path in sys.argv[1:])
shutil.rmtree(folder, ignore_errors=True)


def make_case(name, expected):
    case = os.path.join(folder, name)
    os.makedirs(os.path.join(case, "power"))
    os.symlink(os.path.join(source, "activity"), os.path.join(case, "activity"))
    for entry in os.listdir(os.path.join(source, "power")):
        os.symlink(os.path.join(source, "power", entry), os.path.join(case, "power", entry))
    os.symlink(os.path.join(source, "report.json"), os.path.join(case, "report.json"))
    with open(os.path.join(case, "expected.txt"), "w") as handle:
        handle.write(expected + "\n")
    return case


def replace(case, name, text):
    path = os.path.join(case, name)
    os.unlink(path)
    with open(path, "w") as handle:
        handle.write(text)


with open(os.path.join(source, "report.json")) as handle:
    report = json.load(handle)
with open(os.path.join(source, "power", "instances.tsv")) as handle:
    lines = handle.read().split("\n")

# a bank's row cut short in its switching power, as by an interrupted write
bank = next(index for index, line in enumerate(lines) if line.startswith("u_store.g_bank[3].u_bank.u_macro\t"))
fields = lines[bank].split("\t")
lines[bank] = "\t".join(fields[:3]) + "\t" + fields[3][:4]
case = make_case("torn_table", f"instances.tsv:{bank + 1}: 4 fields, not 6: u_store.g_bank[3].u_bank.u_macro")
replace(case, "power/instances.tsv", "\n".join(lines))

# the macro figure dropped from the report
broken = json.loads(json.dumps(report))
del broken["figures"]["macro_power_mw"]
case = make_case("no_macro_figure", "figure missing: macro_power_mw")
replace(case, "report.json", json.dumps(broken, indent=1))

