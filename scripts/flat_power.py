#!/usr/bin/env python3
# Flat power of the chip with its lanes: switching activity from the gate-level run's SAIF as
# a timer script, and the per-instance power summed by lane and by part of the top

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


class Missing(Exception):
    pass


# SAIF: the nets of each instance below the scope, with their toggle counts and time high

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    text = Path(path).read_text()
    duration = re.search(r"\(DURATION\s+(\d+(?:\.\d+)?)\)", text)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not duration or not scale:
        raise Missing(f"{path} has no DURATION or TIMESCALE")
    unit = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}.get(scale.group(2))
    if unit is None:
        raise Missing(f"{path}: unknown time unit {scale.group(2)}")
    duration_ns = float(duration.group(1)) * int(scale.group(1)) * unit * 1e9
    nets = {}
    stack = []
    scope = []
    tokens = TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1]
            if keyword == "INSTANCE":
                scope.append(unescape(tokens[index + 2]))
                stack.append("INSTANCE")
                index += 3
                continue
            if stack and stack[-1] == "NET" and keyword not in ("T0", "T1", "TX", "TC", "IG"):
                name = unescape(keyword)
                values = {}
                index += 2
                while tokens[index] != ")":
                    if tokens[index] == "(":
                        values[tokens[index + 1]] = float(tokens[index + 2])
                        index += 4
                    else:
                        raise Missing(f"{path}: unparsed net entry {name}")
                for key in ("T0", "T1", "TC"):
                    if key not in values:
                        raise Missing(f"{path}: net {name} has no {key}")
                nets[(tuple(scope), name)] = values
                index += 1
                continue
            stack.append(keyword)
            index += 2
            continue
        if token == ")":
            if stack:
                if stack.pop() == "INSTANCE":
                    scope.pop()
            index += 1
            continue
        index += 1
    if not nets:
        raise Missing(f"{path} holds no nets")
    return duration_ns, nets


def tcl_name(scope, net):
    text = "/".join(list(scope) + [net])
    return re.sub(r"([\[\]\\{}$])", r"\\\1", text)


def write_activity(args):
    duration_ns, nets = read_saif(args.saif)
    depth = len(args.scope.split("/"))
    lines = [f"# Switching activity of {len(nets)} nets from {Path(args.saif).name}, written by scripts/flat_power.py",
             f"set activity_duration_ns {duration_ns:.3f}", "set activity {"]
    count = 0
    for (scope, net), values in sorted(nets.items()):
        if list(scope[:depth]) != args.scope.split("/"):
            continue
        high = values["T1"] / max(values["T0"] + values["T1"], 1.0)
        density = values["TC"] / duration_ns
        lines.append(f"  {{{tcl_name(scope[depth:], net)}}} {density:.6g} {high:.6g}")
        count += 1
    lines.append("}")
    if count == 0:
        raise Missing(f"no nets below {args.scope} in {args.saif}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"flat power: {count} nets, {duration_ns:.0f} ns")


# Per-instance power by part

LANE = re.compile(r"^(u_core\.g_lane\[\d+\]\.u_lane)/")
SRAM = re.compile(r"^RM_IHPSG13_")
PAD = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d+|bondpad_)")
FLOP = re.compile(r"^sg13g2_s?dfr")
GATE = re.compile(r"^sg13g2_s?lgcp")
CLOCK_TREE = re.compile(r"(^|/)(eco_)?(clkbuf|clkinv|clkload|clknet)_")


def part_of(instance, cell):
    lane = LANE.match(instance)
    inner = instance[lane.end():] if lane else instance
    if PAD.match(cell):
        kind = "pads"
    elif SRAM.match(cell):
        kind = "SRAM"
    elif GATE.match(cell) or CLOCK_TREE.search(inner):
        kind = "clock"
    elif FLOP.match(cell):
        kind = "registers"
    else:
        kind = "combinational"
    return (lane.group(1) if lane else "top"), kind


def summary(args):
    path = Path(args.instances)
    if not path.is_file():
        raise Missing(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Missing(f"{path} has no header line")
    parts = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(int)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Missing(f"{path} line {number} is not six fields")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise Missing(f"{path} line {number} has a value that is not a number") from None
        if not all(math.isfinite(value) for value in values):
            raise Missing(f"{path} line {number} has a value that is not finite")
        owner, kind = part_of(fields[0], fields[1])
        parts[owner][kind] += values[3] * 1e3
        parts[owner]["internal"] += values[0] * 1e3
        parts[owner]["switching"] += values[1] * 1e3
        parts[owner]["leakage"] += values[2] * 1e3
        cells[owner] += 1
    lanes = sorted(owner for owner in parts if owner != "top")
    if len(lanes) != args.lanes:
        raise Missing(f"{len(lanes)} lane instances in {path}, expected {args.lanes}")
    coverage = json.loads(Path(args.coverage).read_text()) if args.coverage else {}
    kinds = ("clock", "registers", "combinational", "SRAM", "pads")
    result = {"parts": {owner: dict(values) for owner, values in parts.items()}, "cells": dict(cells),
              "coverage": coverage}
    total = sum(values[kind] for values in parts.values() for kind in kinds)
    result["total_mw"] = total
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")

    header = ["Part", "Cells"] + [kind.capitalize() for kind in kinds] + ["Total mW"]
    rows = []
    for owner in lanes + ["top"]:
        values = parts[owner]
        rows.append([owner, str(cells[owner])] + [f"{values[kind]:.3f}" for kind in kinds] +
                    [f"{sum(values[kind] for kind in kinds):.3f}"])
    rows.append(["chip", str(sum(cells.values()))] +
                [f"{sum(parts[owner][kind] for owner in parts):.3f}" for kind in kinds] + [f"{total:.3f}"])
    print(rst_table(header, rows))
    print(f"Flat total {total:.3f} mW")


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("activity")
    activity.add_argument("--saif", required=True)
    activity.add_argument("--scope", required=True, help="the chip's instance in the SAIF (tb/dut)")
    activity.add_argument("--out", required=True)
    total = commands.add_parser("summary")
    total.add_argument("--instances", required=True)
    total.add_argument("--coverage")
    total.add_argument("--lanes", type=int, required=True)
    total.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "activity":
            write_activity(args)
        else:
            summary(args)
    except (Missing, OSError) as error:
        print(f"flat power: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
