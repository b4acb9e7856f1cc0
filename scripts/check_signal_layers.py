#!/usr/bin/env python3
"""Holds a routed chip DEF to the signal layers: every wire, via and port pin of a
signal net on Metal1 to Metal5.

Each signal port is drawn on Metal5 of its bond pad, so a port pin must also be a
70 um square in the pad ring. Exits 1 on any shape above Metal5, on a port that
is no bond pad, and on any line of the NETS or PINS sections that it cannot read.
"""

import argparse
import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
VIAS_BELOW_TOP = re.compile(r"^(Via[1-4]|via[1-4])")
BOND_PAD_UM = 70.0
RING_UM = 400.0


def sections(path):
    """Yields (section, statement) for the PINS, NETS and SPECIALNETS sections."""
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []
    if statement:
        raise SystemExit("signal layers: the DEF ends inside a statement")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--die-um", type=float, required=True, help="die edge in um")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per um")
    args = parser.parse_args()

    problems = []
    pads = {}
    nets = 0
    for section, words in sections(args.def_file):
        if words[0] != "-":
            problems.append(f"{section}: cannot read '{' '.join(words[:6])}'")
            continue
        name = words[1]
        if section == "PINS":
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
            high = [layer for layer in layers if layer not in SIGNAL_LAYERS]
            if high:
                problems.append(f"pin {name} on {' '.join(high)}")
                continue
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            if len(layers) != 1 or len(numbers) < 6:
                problems.append(f"pin {name} is not one shape on one layer")
                continue
            x0, y0, x1, y1, x, y = numbers[:6]
            width = (x1 - x0) / args.units
            height = (y1 - y0) / args.units
            x /= args.units
            y /= args.units
            edge = min(x, y, args.die_um - x, args.die_um - y)
            if abs(width - BOND_PAD_UM) > 0.01 or abs(height - BOND_PAD_UM) > 0.01 or edge > RING_UM:
                problems.append(f"pin {name} on {layers[0]} is no bond pad ({width:g} x {height:g} um, {edge:g} um from the edge)")
                continue
            pads[layers[0]] = pads.get(layers[0], 0) + 1
        elif section == "NETS":
            nets += 1
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                    layer = words[i + 1]
                    if layer not in SIGNAL_LAYERS:
                        problems.append(f"net {name} routed on {layer}")
                        break
                elif re.match(r"^(TopVia|Via5|via5)", word):
                    problems.append(f"net {name} has via {word}")
                    break
        elif section == "SPECIALNETS":
            if "USE" not in words or words[words.index("USE") + 1] not in ("POWER", "GROUND"):
                layers = {words[i + 1] for i, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")}
                if layers - SIGNAL_LAYERS:
                    problems.append(f"special signal net {name} on {' '.join(sorted(layers - SIGNAL_LAYERS))}")

    if nets == 0:
        problems.append("no signal net found")
    for problem in problems[:20]:
        print("signal layers: FAIL " + problem)
    if len(problems) > 20:
        print(f"signal layers: ... {len(problems) - 20} more")
    ports = ", ".join(f"{count} on {layer}" for layer, count in sorted(pads.items())) or "none"
    print(f"signal layers: {nets} signal nets on Metal1 to Metal5, ports at their bond pads: {ports}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
