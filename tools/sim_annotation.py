#!/usr/bin/env python3
"""Annotation and timing check counts of a simulator run with SDF, one 'key count' a line."""

import re
import sys

SDF = re.compile(r"^\[sdf\] .*?cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\).*?"
                 r"\((\d+) applied, (\d+) unresolved\).*?skipped constructs (\d+); parse errors (\d+)")
CHECKS = re.compile(r"^\[tchk\] timing checks \(([^,)]*).*?\): (\d+) violation")


def main():
    matched = cells = missing = errors = 0
    files = 0
    violations = None
    with open(sys.argv[1], errors="replace") as log:
        for line in log:
            found = SDF.match(line)
            if found:
                files += 1
                numbers = [int(value) for value in found.groups()]
                matched += numbers[0]
                cells += numbers[1]
                missing += numbers[2] + numbers[3] + numbers[5]
                errors += numbers[6] + numbers[7]
            found = CHECKS.match(line)
            if found:
                # Checks that only report would let a violated flop keep a clean value
                if "x-injection ON" not in found.group(1):
                    errors += 1
                violations = int(found.group(2))
    if not files or violations is None:
        sys.exit(f"{sys.argv[1]}: no annotation or timing check summary")
    print(f"cells {cells}\nmatched {matched}\nmissing {missing}\nerrors {errors}\nviolations {violations}")


if __name__ == "__main__":
    main()
