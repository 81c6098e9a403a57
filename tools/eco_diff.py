#!/usr/bin/env python3
# usage: eco_diff.py FOLDER BEFORE.v AFTER.v TOP LIBERTY...
# Compares two synthesized netlists with eqcheck in mode replace and lists the registers that only one of them
# has and the compare points that differ. The two differ by design, so eqcheck ends without a proof (exit 2);
# any other end, or a report without its diagnosis, fails.

import json
import os
import shutil
import subprocess
import sys

if len(sys.argv) < 6:
    print("usage: eco_diff.py FOLDER BEFORE.v AFTER.v TOP LIBERTY...", file=sys.stderr)
    sys.exit(2)
folder, before, after, top = sys.argv[1:5]
libraries = [os.path.abspath(path) for path in sys.argv[5:]]

# eqcheck refuses links and inputs in its own folder
folder = os.path.realpath(folder)
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(os.path.join(folder, "in"))
shutil.copy(before, os.path.join(folder, "in", "before.v"))
shutil.copy(after, os.path.join(folder, "in", "after.v"))

command = ["eqcheck", "in/before.v", "in/after.v", "--top", top, "--mode", "replace",
           "--const", "scan_en=0", "--const", "scan_mode=0", "--report", "report.json", "--log", "eqcheck.log",
           "--threads", os.environ.get("ECO_DIFF_THREADS", "4"), "--wall", "1800"]
for clock in ("core_clk", "rx0_clk", "rx1_clk", "rx2_clk", "rx3_clk", "scan_clk"):
    command += ["--clock", clock]
for library in libraries:
    command += ["--lib", library]
with open(os.path.join(folder, "run.log"), "w") as log:
    status = subprocess.run(command, cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode

report_file = os.path.join(folder, "report.json")
if status != 2 or not os.path.isfile(report_file):
    print("eco_diff: eqcheck exit %d, report %s" % (status, "written" if os.path.isfile(report_file) else "missing"))
    print("CHECK eco_diff FAIL error")
    sys.exit(1)
with open(report_file) as handle:
    report = json.load(handle)
diagnosis = report.get("diagnosis")
if not isinstance(diagnosis, dict) or "failing" not in diagnosis or "unmatched" not in diagnosis:
    print("eco_diff: the report has no diagnosis of failing points and unmatched registers")
    print("CHECK eco_diff FAIL error")
    sys.exit(1)

unmatched = sorted("%s %s" % (entry["design"], entry["register"]) for entry in diagnosis["unmatched"])
differing = sorted({entry["candidate"] for entry in diagnosis["failing"]})
print("before: %s" % before)
print("after: %s" % after)
print("verdict: %s (%s)" % (report.get("verdict"), report.get("why", "")))
for line in unmatched:
    print("register without partner: %s" % line.replace("candidate", "after").replace("golden", "before"))
for point in differing:
    print("point that differs: %s" % point)
print("note: the points come from the checker's search, not from a proof; the layout is proved against the new "
      "netlist by the sign-off's equivalence check")
print("CHECK eco_diff PASS differing=%d unmatched=%d" % (len(differing), len(unmatched)))
