#!/usr/bin/env python3
"""Checks that the parent by address (i >> 2) is the parent by subband in the Mallat layout."""

import argparse
import sys

import wic_model as model


def subband(y, x):
    """(level, orientation) of position (y, x); orientation is (row half, column half)."""
    for level, size in ((1, 16), (2, 8), (3, 4)):
        half = size // 2
        if y < size and x < size and (y >= half or x >= half):
            return level, (int(y >= half), int(x >= half))
    return 4, None


def geometric_parent(y, x):
    level, orientation = subband(y, x)
    if level == 4:
        return None
    half = 16 >> level
    offset_y = y - half * orientation[0]
    offset_x = x - half * orientation[1]
    parent_half = half // 2
    return (offset_y // 2 + parent_half * orientation[0], offset_x // 2 + parent_half * orientation[1])


def raster(y, x):
    return 16 * y + x


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plant", action="store_true", help="use a raster address map instead of the interleaved one")
    args = parser.parse_args()
    address = raster if args.plant else model.address
    location = {address(y, x): (y, x) for y in range(16) for x in range(16)}

    errors = []
    for i in range(256):
        y, x = location[i]
        parent = geometric_parent(y, x)
        if i < 4:
            if parent is not None:
                errors.append("coefficient %d at (%d, %d) is a root but has parent %s" % (i, y, x, parent))
            continue
        if parent is None:
            errors.append("coefficient %d at (%d, %d) has no subband parent" % (i, y, x))
        elif address(*parent) != i >> 2:
            errors.append("coefficient %d at (%d, %d): parent by subband %s is %d, by address %d"
                          % (i, y, x, parent, address(*parent), i >> 2))

    # descendant sets used by the coder
    kids = {i: [] for i in range(256)}
    for y in range(16):
        for x in range(16):
            parent = geometric_parent(y, x)
            if parent is not None:
                kids[address(*parent)].append(address(y, x))
    if kids[0]:
        errors.append("coefficient 0 has subband children %s" % kids[0])
    for node in range(1, 64):
        found = []
        level = kids[node]
        while level:
            found.extend(level)
            level = [c for j in level for c in kids[j]]
        if sorted(found) != sorted(model.DESCENDANTS[node]):
            errors.append("node %d: D by subband differs from the coder's D" % node)

    for line in errors[:10]:
        print(line)
    if errors:
        print("FAIL: %d mismatches" % len(errors))
        return 1
    print("PASS: 252 parents and 63 descendant sets agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
