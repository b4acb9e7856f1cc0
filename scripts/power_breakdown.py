#!/usr/bin/env python3
# Power of the chip and the lane by group, component, unit, pad and lane, from their sign-off folders

import argparse
import json
import math
import re
import sys
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
COMPONENTS = ("internal", "switching", "leakage")
WORKLOAD = ("workload_ns", "workload_energy_nj")

CHIP_CLOCK = "sys_clk"
LANE_PATTERN = re.compile(r"u_core\.g_lane\[(\d+)\]\.u_lane$")
SRAM_CELL = re.compile(r"RM_IHPSG13_")
PAD_CELL = re.compile(r"sg13g2_(IOPad|Corner|Filler\d+)|bondpad_")
OUTPUT_PAD_CELL = re.compile(r"sg13g2_IOPadOut")
CLOCK_TREE = re.compile(r"(eco_)?(clkbuf|clkinv|clkload|clknet)_")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_")
DEF_COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
DEF_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_LINE = re.compile(r"SIGNOFF clock (\S+) (\S+) \d+$")


class Missing(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Missing(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Missing(f"{where}: '{text}' is not a finite number")
    return value


def read_text(path):
    if not path.is_file():
        raise Missing(f"there is no file {path}")
    return path.read_text()


# Sign-off figures

def power_figures(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: {error}") from None
    check = report.get("checks", {}).get("power")
    if check is None:
        raise Missing(f"{path} has no power check")
    if check.get("status") != "pass":
        items = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in check.get("items", []))
        raise Missing(f"{path}: the power check is '{check.get('status')}', not pass ({items})")
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    keys = ["power_mw"] + [f"{name}_power_mw" for name in GROUPS + COMPONENTS] + list(WORKLOAD)
    wanted = {}
    for key in keys:
        if key not in figures:
            raise Missing(f"{path} has no figure {key}")
        value = figures[key]
        # The check's own figures carry their value in a table with how it was recorded
        if isinstance(value, dict):
            if "value" not in value:
                raise Missing(f"{path} figure {key} has no value")
            value = value["value"]
        wanted[key] = number(str(value), f"{path} {key}")
    return wanted


def instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise Missing(f"{path}: the header is not {' '.join(INSTANCE_HEADER)}")
    rows = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_HEADER) or not fields[0] or not fields[1]:
            raise Missing(f"{path}:{line_number}: unparsed line '{line}'")
        if fields[0] in rows:
            raise Missing(f"{path}:{line_number}: instance {fields[0]} appears twice")
        where = f"{path}:{line_number}"
        internal, switching, leakage, total = (number(text, where) for text in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
            raise Missing(f"{where}: the components of {fields[0]} do not add up to its total")
        rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        raise Missing(f"{path} lists no instance")
    return rows


def activity(folder):
    path = folder / "activity" / "activity.tcl"
    pins = {}
    applying = False
    lines = read_text(path).splitlines()
    for line_number, line in enumerate(lines, start=1):
        if applying:
            continue
        if line.startswith("foreach {objects setter}"):
            applying = True
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Missing(f"{path}:{line_number}: unparsed line '{line}'")
        name = match.group(1).replace("\\", "")
        where = f"{path}:{line_number}"
        pins[name] = (number(match.group(2), where), number(match.group(3), where))
    # The closing loop is what puts the figures on the pins, so a file without it was cut short.
    if not applying or lines[-1] != "}":
        raise Missing(f"{path} does not end with the loop that applies the activity")
    return pins


def clock(folder, name):
    path = folder / "activity" / "run.log"
    for line in read_text(path).splitlines():
        match = CLOCK_LINE.match(line.strip())
        if match and match.group(1) == name:
            return number(match.group(2), str(path))
    raise Missing(f"{path} has no line 'SIGNOFF clock {name}'")


def pin(pins, name, folder):
    if name not in pins:
        raise Missing(f"{folder / 'activity' / 'activity.tcl'} has no activity for {name}")
    return pins[name]


# Chip units by instance name

def unit(name, cell):
    if SRAM_CELL.match(cell):
        return f"SRAM {name}"
    if LANE_PATTERN.match(name):
        return name.rsplit(".", 1)[0]
    match = re.match(r"u_core\.(u_[A-Za-z0-9_]+|g_lane\[\d+\])\.", name)
    if match:
        return f"u_core.{match.group(1)}"
    if name.startswith("u_core."):
        return "u_core, own cells"
    if name.startswith(("u_pad_", "IO_")) or PAD_CELL.match(cell):
        return "pads"
    if CLOCK_TREE.match(name):
        return "top clock tree"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("eco_"):
        return "ECO cells"
    return "rest"


# Clock tree by stage: the cells of the tree that a clock gate drives, through
# buffers and inverters, are below that gate; the rest of the tree is above
# every gate. The connections come from the chip's DEF.

def def_connections(path):
    text = read_text(path)
    components = {}
    nets = {}
    section = None
    statement = ""
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section not in ("COMPONENTS", "NETS"):
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        body = statement.strip()
        statement = ""
        if section == "COMPONENTS":
            match = DEF_COMPONENT.match(body)
            if not match:
                raise Missing(f"{path}: unparsed component '{body[:80]}'")
            components[match.group(1).replace("\\", "")] = match.group(2)
        else:
            name = body.split()[1].replace("\\", "")
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in DEF_PIN.findall(body.split("+")[0])
                          if inst != "PIN"]
    if not components or not nets:
        raise Missing(f"{path} has no components or no nets")
    return components, nets


def clock_stages(path, rows):
    components, nets = def_connections(path)
    outputs = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("X", "Y", "GCLK"):
                outputs[(inst, pin)] = net
    loads = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append(inst)
    gates = sorted(name for name, cell in components.items() if CLOCK_GATE_CELL.match(cell))
    below = set()
    for gate in gates:
        net = outputs.get((gate, "GCLK"))
        pending = [net] if net else []
        while pending:
            for inst in loads.get(pending.pop(), []):
                if CLOCK_TREE.match(inst) and inst not in below:
                    below.add(inst)
                    pending += [outputs[(inst, pin)] for pin in ("X", "Y") if (inst, pin) in outputs]
    stages = {"above the gates": [0, 0.0], "clock gates": [0, 0.0], "below the gates": [0, 0.0]}
    for name, (cell, internal, switching, leakage) in rows.items():
        if CLOCK_GATE_CELL.match(cell) and not name.startswith("u_core.g_lane["):
            stage = "clock gates"
        elif CLOCK_TREE.match(name):
            stage = "below the gates" if name in below else "above the gates"
        else:
            continue
        stages[stage][0] += 1
        stages[stage][1] += internal + switching + leakage
    return stages


# Text tables

def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def mw(value):
    return f"{value:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def level_tables(label, folder, figures):
    total = figures["power_mw"]
    groups = [[name, mw(figures[f"{name}_power_mw"]), share(figures[f"{name}_power_mw"], total)] for name in GROUPS]
    components = [[name, mw(figures[f"{name}_power_mw"]), share(figures[f"{name}_power_mw"], total)]
                  for name in COMPONENTS]
    lines = table(f"{label} ({folder}): power by group", ["Group", "mW", "Share"],
                  groups + [["total", mw(total), ""]])
    lines += table(f"{label} ({folder}): power by component", ["Component", "mW", "Share"],
                   components + [["total", mw(total), ""]])
    lines += [f"{label}: workload {figures['workload_ns']:.0f} ns, {figures['workload_energy_nj']:.1f} nJ", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power breakdown from the chip's and the lane's sign-off folders.")
    parser.add_argument("--chip", type=Path, required=True, help="the chip's sign-off folder")
    parser.add_argument("--lane", type=Path, required=True, help="the lane's sign-off folder")
    parser.add_argument("--chip-def", type=Path, help="the chip's final DEF, for the clock tree by stage")
    args = parser.parse_args()

    try:
        chip = power_figures(args.chip)
        lane = power_figures(args.lane)
        rows = instances(args.chip)
        chip_pins = activity(args.chip)
        lane_pins = activity(args.lane)
        period_ns = clock(args.chip, CHIP_CLOCK)

        lines = level_tables("Chip", args.chip, chip)
        lines += level_tables("Lane", args.lane, lane)

        # Units from the per-instance power
        units = {}
        for name, (cell, internal, switching, leakage) in rows.items():
            sums = units.setdefault(unit(name, cell), [0, 0.0, 0.0, 0.0])
            sums[0] += 1
            sums[1] += internal
            sums[2] += switching
            sums[3] += leakage
        lanes = sorted(key for key in units if key.startswith("u_core.g_lane["))
        if not lanes:
            raise Missing(f"{args.chip / 'power' / 'instances.tsv'} has no lane instance")
        for key in lanes:
            if any(units[key][1:]):
                raise Missing(f"{key} has power of its own in the chip's instances; the lane's run would count twice")
            units[key][1:] = [lane[f"{name}_power_mw"] for name in COMPONENTS]
        counted = sum(sum(sums[1:]) for sums in units.values())
        unit_rows = [[key, sums[0], mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sum(sums[1:])),
                      share(sum(sums[1:]), chip["power_mw"])]
                     for key, sums in sorted(units.items(), key=lambda item: -sum(item[1][1:]))]
        unit_rows.append(["sum", sum(sums[0] for sums in units.values()), "", "", "", mw(counted),
                          share(counted, chip["power_mw"])])
        lines += table(f"Chip ({args.chip}): power by unit, lanes at the lane run's power_mw",
                       ["Unit", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"],
                       unit_rows)
        lines += [f"Chip power_mw less the sum of the units: {chip['power_mw'] - counted:.3f} mW", ""]

        # Output pads into the board load
        pad_rows = []
        link = other = 0.0
        for name, (cell, internal, switching, leakage) in sorted(rows.items()):
            if OUTPUT_PAD_CELL.match(cell):
                pad_rows.append([name, cell, mw(internal), mw(switching), mw(leakage)])
                if name.startswith("u_pad_lnk_"):
                    link += switching
                else:
                    other += switching
        if not pad_rows:
            raise Missing("the chip's instances have no output pad")
        lines += table("Output pads: switching is the power into the board's 10 pF",
                       ["Pad", "Cell", "Internal mW", "Switching mW", "Leakage mW"], pad_rows)
        lines += table("Output pads into 10 pF", ["Pads", "mW", "Share of chip"],
                       [["link (u_pad_lnk_*)", mw(link), share(link, chip["power_mw"])],
                        ["others", mw(other), share(other, chip["power_mw"])],
                        ["all", mw(link + other), share(link + other, chip["power_mw"])]])

        # Clock tree and SRAMs
        tree = units.get("top clock tree")
        if tree is None:
            raise Missing("the chip's instances have no clock tree cell")
        lines += [f"Top clock tree: {tree[0]} cells, {mw(sum(tree[1:]))} mW", ""]
        if args.chip_def:
            stages = clock_stages(args.chip_def, rows)
            lines += table(f"Top clock tree by stage ({args.chip_def})", ["Stage", "Cells", "mW"],
                           [[stage, count, mw(power)] for stage, (count, power) in stages.items()])
        srams = [[key[5:], rows[key[5:]][0], mw(sum(sums[1:]))] for key, sums in sorted(units.items())
                 if key.startswith("SRAM ")]
        lines += table("SRAMs", ["Instance", "Macro", "mW"], srams)

        # Lanes: busy from the grant to st_done, which is the time sd_req is low
        cycles = chip["workload_ns"] / period_ns
        lane_busy = 1.0 - pin(lane_pins, "sd_req", args.lane)[1]
        if lane_busy <= 0.0:
            raise Missing(f"{args.lane}: the lane is never busy in its own workload")
        dynamic = lane["power_mw"] - lane["leakage_power_mw"]
        lane_rows = []
        for key in lanes:
            prefix = key + ".u_lane."
            busy = 1.0 - pin(chip_pins, prefix + "sd_req", args.chip)[1]
            tiles = round(pin(chip_pins, prefix + "sd_start", args.chip)[1] * cycles)
            scaled = lane["leakage_power_mw"] + dynamic * busy / lane_busy
            lane_rows.append([key, f"{busy * cycles:.0f}", share(busy, 1.0), tiles,
                              mw(lane["power_mw"]), mw(scaled)])
        lines += table(f"Lanes in the chip's workload ({cycles:.0f} cycles of {CHIP_CLOCK}); "
                       f"the lane's own workload keeps it busy {share(lane_busy, 1.0)} of its cycles",
                       ["Lane", "Busy cycles", "Busy share", "Tiles", "Lane run mW", "Scaled mW"], lane_rows)
        lines += ["Scaled: leakage plus the lane run's dynamic power times the lane's busy share in the chip's",
                  "workload over its busy share in its own.", ""]
    except Missing as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1

    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
