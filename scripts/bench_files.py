#!/usr/bin/env python3
"""Print a design description's RTL and bench files, or its bench runs."""

import json
import sys


def main():
    design = json.load(open(sys.argv[1]))
    bench = design["bench"]
    if "--plusargs" in sys.argv:
        for run in bench["plusargs"]:
            print(run)
        return
    for folder in design.get("inc", []) + bench.get("inc", []):
        print(f"+incdir+{folder}")
    files = list(design["files"])
    for name in bench["files"]:
        if name not in files:
            files.append(name)
    for name in files:
        print(name)


if __name__ == "__main__":
    main()
