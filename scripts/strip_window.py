#!/usr/bin/env python3
"""Tables of the strip read window from scripts/strip_window.tcl's results."""

import argparse
import os
import sys


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"strip_window: no {path}")
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"strip_window: {path} line {number} is not a result: {line!r}")
            rows.append(fields)
    if not rows:
        sys.exit(f"strip_window: {path} is empty")
    return rows


def pick(rows, kind):
    return [row[2:] for row in rows if row[1] == kind]


def number(text):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"strip_window: {text!r} is not a number")


def short(name):
    name = name.replace("u_core.u_strip_buf.u_strip_", "").replace(".u_macro", "")
    return name.replace("u_core.g_lane[", "lane ").replace("].u_lane", "")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def budget(path):
    rows = pick(load(path), "pin_time")
    if not rows:
        sys.exit(f"strip_window: no pin times in {path}")
    print(f"{max(number(row[2]) for row in rows):.3f}")


def tables(folder):
    chip = {corner: load(os.path.join(folder, f"chip_{corner}.tsv")) for corner in ("slow", "fast")}
    lane = {corner: load(os.path.join(folder, f"lane_{corner}.tsv")) for corner in ("slow", "fast")}
    out = []

    # Clock arrivals and the lead at both corners
    rows = []
    for corner in ("slow", "fast"):
        srams = {row[1]: (number(row[2]), number(row[3])) for row in pick(chip[corner], "arrival") if row[0] == "sram"}
        for name, (late, early) in srams.items():
            rows.append([corner, short(name), "SRAM clock pin", f"{late:.3f}", f"{early:.3f}", ""])
        sram_late = [late for late, _ in srams.values()]
        for row in pick(chip[corner], "arrival"):
            if row[0] == "capture":
                late = number(row[2])
                leads = f"{late - max(sram_late):.3f} to {late - min(sram_late):.3f}"
                rows.append([corner, short(row[1]), f"{row[6]} capture flops", row[2], row[3], leads])
            elif row[0] == "lane_registers":
                rows.append([corner, short(row[1]), f"{row[4]} registers, mean", row[2], row[3], ""])
    out.append("Clock arrivals, ns (late and early derate)\n")
    out.append(table(["Corner", "Sinks", "Pins", "Late", "Early", "Lead L, late"], rows))

    # Setup window at the slow corner, lane by SRAM
    slow = chip["slow"]
    read = {(row[0], row[1]): (number(row[3]), number(row[4])) for row in pick(slow, "strip_read") if row[2] == "setup"}
    inputs = {}
    for row in pick(slow, "sram_input"):
        if row[2] == "setup":
            inputs.setdefault(row[0], {})[row[1]] = number(row[3])
    held = {}
    for row in pick(slow, "lead_step"):
        held[row[0]] = number(row[1])

    rows = []
    lanes = sorted({key[0] for key in read})
    srams = sorted({key[1] for key in read})
    steps = {}
    for lane_name in lanes:
        for sram in srams:
            slack, lead = read[(lane_name, sram)]
            tightest = min(inputs[sram], key=inputs[sram].get)
            headroom = inputs[sram][tightest]
            lower, upper = lead - slack, lead + headroom
            steps.setdefault(lane_name, []).append((-slack, headroom))
            width = upper - lower
            rows.append([short(lane_name), short(sram), f"{lead:.3f}", f"{slack:+.3f}", f"{lower:.3f}",
                         f"{tightest} {headroom:+.3f}", f"{upper:.3f}",
                         f"{width:+.3f}" if width >= 0 else f"empty ({width:+.3f})"])
    out.append("\nSetup window of the lead at the slow corner, ns\n")
    out.append(table(["Lane", "SRAM", "L today", "Strip read", "L at least", "Tightest input",
                      "L at most", "Width"], rows))

    # Per lane, with every SRAM moving together
    rows = []
    chip_low, chip_high = -1e9, 1e9
    for lane_name in lanes:
        low = max(step[0] for step in steps[lane_name])
        high = min(step[1] for step in steps[lane_name])
        chip_low, chip_high = max(chip_low, low), min(chip_high, high)
        leads = [read[(lane_name, sram)][1] for sram in srams]
        lead = sum(leads) / len(leads)
        held_low = max(-held[f"{lane_name} {sram}"] for sram in srams)
        held_high = min(held[f"{sram} {cls}"] for sram in srams for cls in inputs[sram])
        rows.append([short(lane_name), f"{lead:.3f}", f"{low:+.3f} to {high:+.3f}",
                     f"{lead + low:.3f} to {lead + high:.3f}", f"{lead + held_low:.3f} to {lead + held_high:.3f}"])
    out.append("\nSetup window per lane, all four SRAM clock pins moved together, ns\n")
    out.append(table(["Lane", "L today, mean", "Change of L", "L window", "L window, no common path credit"], rows))
    out.append(f"\nEvery lane: change of L from {chip_low:+.3f} to {chip_high:+.3f} ns"
               f" ({'empty' if chip_high < chip_low else 'open'})\n")

    # Inputs of each SRAM by class, both checks
    rows = []
    for row in pick(slow, "sram_input"):
        if row[2] != "setup":
            continue
        hold = [other for other in pick(chip["fast"], "sram_input") if other[0] == row[0] and other[1] == row[1] and other[2] == "hold"]
        rows.append([short(row[0]), row[1], row[3], hold[0][3] if hold else "none", short(row[4]).split("$")[0]])
    out.append("\nPaths into the strip SRAMs: setup slow, hold fast, ns\n")
    out.append(table(["SRAM", "Class", "Setup", "Hold", "Worst setup path from"], rows))

    # Hold bounds at the fast corner
    rows = []
    fast = chip["fast"]
    hold_read = {(row[0], row[1]): (number(row[3]), number(row[4])) for row in pick(fast, "strip_read") if row[2] == "hold"}
    hold_in = {}
    for row in pick(fast, "sram_input"):
        if row[2] == "hold":
            hold_in.setdefault(row[0], {})[row[1]] = number(row[3])
    for lane_name in lanes:
        slack = min(hold_read[(lane_name, sram)][0] for sram in srams)
        lead = sum(hold_read[(lane_name, sram)][1] for sram in srams) / len(srams)
        margin = min(min(classes.values()) for classes in hold_in.values())
        rows.append([short(lane_name), f"{lead:.3f}", f"{slack:+.3f}", f"{lead + slack:.3f}",
                     f"{margin:+.3f}", f"{lead - margin:.3f}"])
    out.append("\nHold bounds of the lead at the fast corner, ns (fast-corner L)\n")
    out.append(table(["Lane", "L today", "Strip read hold", "L at most", "SRAM input hold", "L at least"], rows))

    # The read strobe's output budget per lane
    rows = [[short(row[0]), row[1], row[2], short(row[3]), short(row[5])] for row in pick(slow, "strobe_budget")]
    out.append("\nRead strobe: the lane's output budget that the top leaves, slow, ns\n")
    out.append(table(["Lane", "Budget", "Flat slack", "Last lane cell", "To"], rows))

    # Period-derived bounds
    rows = [[row[0], row[1], short(row[2]).split("$")[0], short(row[3]).split("$")[0]] for row in pick(slow, "bound")]
    out.append("\nBounds derived from the period, setup at the slow corner, ns\n")
    out.append(table(["Bound", "Slack", "From", "To"], rows))

    # Lane alone at its derived budgets
    rows = []
    for corner in ("slow", "fast"):
        for row in pick(lane[corner], "lane_port"):
            rows.append([corner, row[0], row[1], row[2], row[3].split("$")[0], row[4].split("$")[0]])
    budgets = {row[0]: row[1] for row in pick(lane["slow"], "budget")}
    out.append(f"\nLane ports at 40% for the top ({budgets.get('registered')} ns) and strip data at "
               f"{budgets.get('strip_data')} ns, ns\n")
    out.append(table(["Corner", "Ports", "Check", "Slack", "From", "To"], rows))
    strip = [row for row in pick(lane["slow"], "lane_port") if row[0] == "strip_data" and row[1] == "setup"]
    pins = pick(chip["slow"], "pin_time")
    if not strip or not pins:
        sys.exit("strip_window: no strip data figures")
    slack = number(strip[0][2])
    limiting = max(pins, key=lambda row: number(row[2]))
    lead = number(limiting[1]) - number(limiting[2])
    longest = max(number(row[1]) for row in pins)
    out.append(f"\nSRAM clock to lane pin, slow: {', '.join(short(row[0]) + ' ' + row[1] for row in pins)} ns."
               f" The budget is set by {short(limiting[0])}, whose registers' mean is {lead:.3f} ns after the SRAMs;"
               f" the lane's strip data close down to a lead of {lead - slack:.3f} ns there, and with one lead L"
               f" for every lane the budget is {longest:.3f} - L ns.\n")

    # Failing classes, and those within the margin
    for level, results in (("chip", chip), ("lane", lane)):
        for corner, check in (("slow", "setup"), ("fast", "hold"), ("slow", "hold"), ("fast", "setup")):
            total = [row for row in pick(results[corner], "failing_total") if row[0] == check]
            worst = [row for row in pick(results[corner], "worst") if row[0] == check]
            if not total or not worst:
                sys.exit(f"strip_window: no {check} sweep of the {level} at the {corner} corner")
            failing, margin, near = total[0][1:4]
            rows = [[row[1], row[2], row[3], row[4], short(row[5]), short(row[6]), row[7]]
                    for row in pick(results[corner], "failing") if row[0] == check]
            out.append(f"\n{level}, {check} at the {corner} corner: {failing} failing endpoints, {near} within"
                       f" {margin} ns, worst {worst[0][1]}\n")
            if rows:
                out.append(table(["Class", "Failing", f"Within {margin}", "Worst", "From", "To", "Largest stages"], rows))
    print("".join(out), end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("budget", help="the lane's strip data input delay").add_argument("result")
    commands.add_parser("tables", help="the record's tables").add_argument("folder")
    arguments = parser.parse_args()
    if arguments.command == "budget":
        budget(arguments.result)
    else:
        tables(arguments.folder)


if __name__ == "__main__":
    main()
