#!/usr/bin/env python3
# usage: compare_runs.py DESIGN_JSON [--extra SIGNOFF_TOML] [--skip WORD] ... [--only WORD] ... [--period NS] ...
# Prints one line per simulation, tab separated: name, plusargs, note. With --period every run is listed once at
# each period, with +period_ns appended, and a run that holds its own period is listed once, at that period. The
# testbench takes the first +period_ns, so a held run and the same run with that period appended are one simulation,
# and they are listed once.

import argparse
import json
import os
import sys
import tomllib


def held_period(words):
    for word in words:
        if word.startswith("+period_ns="):
            return word.split("=", 1)[1]
    return None


def main():
    parser = argparse.ArgumentParser(description="runs of the comparison with a release")
    parser.add_argument("design")
    parser.add_argument("--extra", help="sign-off configuration whose [[extra_bench]] runs are added")
    parser.add_argument("--skip", action="append", default=[], help="leave out the runs that contain this text")
    parser.add_argument("--only", action="append", default=[], help="keep only the runs that contain this text")
    parser.add_argument("--period", action="append", default=[], help="core period in ns, appended to every run")
    options = parser.parse_args()

    try:
        with open(options.design) as handle:
            bench = json.load(handle)["bench"]
        entries = [(run, os.path.basename(options.design)) for run in bench["plusargs"]]
        if options.extra:
            with open(options.extra, "rb") as handle:
                extra_benches = tomllib.load(handle).get("extra_bench", [])
            for extra in extra_benches:
                if extra.get("top") != bench["top"]:
                    print(f"compare_runs: extra bench {extra.get('top')} is not {bench['top']}", file=sys.stderr)
                    return 2
                entries.extend((run, "the extra bench") for run in extra.get("plusargs", []))
        periods = {float(period): period for period in options.period}
    except (OSError, KeyError, ValueError) as error:
        print(f"compare_runs: {error}", file=sys.stderr)
        return 2

    order = []
    runs = {}
    for entry, source in entries:
        if any(word in entry for word in options.skip):
            continue
        if options.only and not any(word in entry for word in options.only):
            continue
        words = entry.split()
        if not options.period:
            key = (entry, None)
            if key not in runs:
                order.append(key)
                runs[key] = {"name": entry.replace("+", "").replace(" ", ","), "plusargs": entry, "held": []}
            continue

        bare = " ".join(word for word in words if not word.startswith("+period_ns="))
        held = held_period(words)
        if held is None:
            targets = [(value, text, False) for value, text in periods.items()]
        else:
            targets = [(float(held), periods.get(float(held), held), True)]
        for value, text, is_held in targets:
            key = (bare, value)
            if key not in runs:
                order.append(key)
                plusargs = entry if is_held else f"{entry} +period_ns={text}"
                runs[key] = {"name": f"{bare.replace('+', '').replace(' ', ',')}@{text}", "plusargs": plusargs,
                             "held": []}
            if is_held and source not in runs[key]["held"]:
                runs[key]["held"].append(source)

    for key in order:
        run = runs[key]
        note = f"held in {' and '.join(run['held'])}" if run["held"] else ""
        print(f"{run['name']}\t{run['plusargs']}\t{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
