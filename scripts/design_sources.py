#!/usr/bin/env python3
# usage: design_sources.py DESIGN_JSON [--root DIR] [--models]
# Prints the RTL files of a design file, in its order, then the macro models among its bench files (those under
# models/), one a line. With --models only the models are printed. Every path is taken below DIR, and one that is
# missing there is an error.

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="RTL and macro models of a design file")
    parser.add_argument("design")
    parser.add_argument("--root", default="", help="folder that the design file's paths are relative to")
    parser.add_argument("--models", action="store_true", help="print the macro models alone")
    options = parser.parse_args()

    try:
        with open(options.design) as handle:
            design = json.load(handle)
        files = [] if options.models else list(design["files"])
        models = [path for path in design["bench"]["files"] if path.startswith("models/")]
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"design_sources: {options.design}: {error}", file=sys.stderr)
        return 2

    if not models or not (options.models or files):
        print(f"design_sources: {options.design} lists no {'macro model' if not models else 'RTL file'}",
              file=sys.stderr)
        return 2
    paths = [os.path.join(options.root, path) for path in files + models]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"design_sources: missing {', '.join(missing)}", file=sys.stderr)
        return 2
    print("\n".join(paths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
