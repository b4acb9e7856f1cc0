#!/usr/bin/env python3
"""Counts the nets whose routed wires cross a horizontal line segment of a DEF.

A net counts once if any of its straight vertical wires (same x at both ends)
crosses the line y = Y between x = X0 and X1. With two DEFs, it also names the
nets that cross in one and not in the other, which is how the ECO's effect on
a tight routing area is read from release 1.0's final DEF and the ECO's.
Exits 1 on a DEF without a NETS section or without units.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
WIRE = re.compile(r"(?:\+\s*ROUTED|\bNEW)\s+(\S+)(.*)")


def crossing_nets(path, y_um, x0_um, x1_um):
    units = None
    nets = {}
    in_nets = False
    seen_nets = False
    name = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = seen_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1]
                wire = WIRE.search(text)
                if not wire or units is None:
                    continue
                layer = wire.group(1)
                last = None
                for x_text, y_text in POINT.findall(wire.group(2)):
                    x = last[0] if x_text == "*" else int(x_text)
                    y = last[1] if y_text == "*" else int(y_text)
                    if last is not None and x == last[0] and y != last[1]:
                        low, high = sorted((y, last[1]))
                        if low < y_um * units < high and x0_um * units <= x <= x1_um * units:
                            nets.setdefault(name, []).append((layer, x / units))
                    last = (x, y)
    if units is None or not seen_nets:
        sys.exit(f"wires_across: {path} has no units or no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="one DEF, or a DEF before and one after")
    parser.add_argument("--y", type=float, required=True, help="the line's y in um")
    parser.add_argument("--x0", type=float, required=True, help="its west end in um")
    parser.add_argument("--x1", type=float, required=True, help="its east end in um")
    args = parser.parse_args()
    if len(args.defs) > 2:
        parser.error("at most two DEFs")
    counts = [crossing_nets(path, args.y, args.x0, args.x1) for path in args.defs]
    for path, nets in zip(args.defs, counts):
        print(f"wires_across: {len(nets)} nets cross y = {args.y} um between x = {args.x0} and "
              f"{args.x1} um in {path}")
    if len(counts) == 2:
        before, after = counts
        for name in sorted(set(before) - set(after)):
            print(f"wires_across: only before: {name}")
        for name in sorted(set(after) - set(before)):
            layers = ", ".join(f"{layer} at x = {x:.2f}" for layer, x in after[name])
            print(f"wires_across: only after: {name} ({layers})")


if __name__ == "__main__":
    main()
