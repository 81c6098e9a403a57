#!/usr/bin/env python3
# usage: bench_runs.py DESIGN_JSON SIGNOFF_TOML [PLUSARGS ...]
# A run that names +period_ns is held at that period in the sign-off, so it is listed once, without it.

import json
import sys
import tomllib


def without_period(plusargs):
    return " ".join(word for word in plusargs.split() if not word.startswith("+period_ns="))


def main():
    if len(sys.argv) < 3:
        print("usage: bench_runs.py DESIGN_JSON SIGNOFF_TOML [PLUSARGS ...]", file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as handle:
            bench = json.load(handle)["bench"]
        with open(sys.argv[2], "rb") as handle:
            extra_benches = tomllib.load(handle).get("extra_bench", [])
    except (OSError, KeyError, ValueError) as error:
        print(f"bench_runs: {error}", file=sys.stderr)
        return 2

    runs = list(sys.argv[3:])
    for extra in extra_benches:
        if extra.get("top") != bench["top"]:
            print(f"bench_runs: extra bench {extra.get('top')} is not {bench['top']}", file=sys.stderr)
            return 2
        runs.extend(extra.get("plusargs", []))
    runs.extend(bench["plusargs"])

    seen = set()
    for run in runs:
        run = without_period(run)
        if run and run not in seen:
            seen.add(run)
            print(run)
    return 0


if __name__ == "__main__":
    sys.exit(main())
