#!/usr/bin/env python3
# Bad inputs for scripts/period_report.py, made from a run of make timing-800: a sign-off report whose sdc check
# failed, and a session table with a torn line. Each case is a folder of links to the run's files with one file
# replaced, and expected.txt holds the line that the report must give.
import json
import shutil
import sys
from pathlib import Path

run, out = Path(sys.argv[1]), Path(sys.argv[2])
if out.exists():
    shutil.rmtree(out)


def linked(name, folder):
    case = out / name / folder.name
    case.mkdir(parents=True)
    for path in folder.iterdir():
        (case / path.name).symlink_to(path.resolve())
    return case


# sdc check failed
case = linked("sdc_failed", run / "signoff")
report = json.loads((run / "signoff" / "report.json").read_text())
report["checks"]["sdc"]["status"] = "fail"
(case / "report.json").unlink()
(case / "report.json").write_text(json.dumps(report))
(out / "sdc_failed" / "expected.txt").write_text("sign-off checks other than slack did not pass: sdc\n")

# torn line in the setup table of the slow corner
case = linked("torn_line", run / "sessions")
table = case / "endpoints_func_SS_800.tsv"
lines = table.read_text().splitlines()
table.unlink()
lines[5] = "\t".join(lines[5].split("\t")[:4])
table.write_text("\n".join(lines) + "\n")
(out / "torn_line" / "expected.txt").write_text("endpoints_func_SS_800.tsv:6: torn line\n")
print(f"period_report faults: sdc_failed and torn_line in {out}")
