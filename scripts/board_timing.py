#!/usr/bin/env python3
"""Write the board timing sheet's tables from the flat timing runs."""

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

EDGE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+?)'? \((rise|fall) edge\)")
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.+?)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))")
LATENCY = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) latency$")
MARKER = re.compile(r"^\.\. (begin|end) generated (\w+)$")


class Missing(Exception):
    pass


def parse_path(lines):
    path = {"edges": [], "clocks": [], "external": None, "network": None, "slack": None,
            "arrival": None, "required": None, "bound": None, "endpoint": None}
    for line in lines:
        if line.startswith("Endpoint:"):
            path["endpoint"] = line.split()[1]
        match = EDGE.match(line)
        if match:
            path["edges"].append(float(match.group(2)))
            path["clocks"].append(match.group(3))
            continue
        match = TOTAL.match(line)
        if match:
            key = {"data arrival time": "arrival", "data required time": "required"}.get(match.group(2), "slack")
            if path[key] is None:
                path[key] = float(match.group(1))
            continue
        match = STEP.match(line)
        if not match:
            continue
        delay, text = float(match.group(1)), match.group(3)
        if text in ("input external delay", "output external delay"):
            path["external"] = delay
        elif text == "max_delay":
            path["bound"] = delay
        elif text == "clock network delay (propagated)" and len(path["edges"]) == 2:
            path["network"] = delay
    return path


def read_board(path):
    """Blocks of a run's board report by item and delay, and its single-line figures."""
    if not os.path.isfile(path):
        raise Missing(f"no board report {path}; run make flat-timing")
    blocks, lines, key = {}, [], None
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("board: "):
                if key:
                    blocks[key] = lines
                words = line.split()[1:]
                key, lines = tuple(words), []
                if len(words) > 1 and words[1] not in ("max", "min"):
                    blocks[(words[0],)] = words[1:]
                    key = None
            elif key:
                lines.append(line)
    if key:
        blocks[key] = lines
    return blocks


class Run:
    def __init__(self, flat, mode, corner):
        self.name = f"{mode} {corner}"
        self.blocks = read_board(os.path.join(flat, f"{mode}_{corner}_board.rpt"))
        log = os.path.join(flat, f"{mode}_{corner}.log")
        with open(log) as file:
            text = file.read()
        if f"flat: PASS {mode} {corner}" not in text:
            raise Missing(f"{log} does not end in PASS")
        self.blocked = set(re.findall(r"^flat: +\S+ +\S+ +(\S+) +\S+ +none PASS  blocked", text, re.MULTILINE))
        self.results = {}
        with open(os.path.join(flat, f"{mode}_{corner}.tsv")) as file:
            for row in csv.reader(file, delimiter="\t"):
                if len(row) >= 5:
                    self.results[(row[2], row[3])] = row[4]

    def paths(self, item, delay):
        if (item, delay) not in self.blocks:
            raise Missing(f"{self.name}: no report of {item} ({delay})")
        lines = self.blocks[(item, delay)]
        if any(line.strip() == "No paths found." for line in lines):
            return []
        starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
        paths = [parse_path(lines[start:end]) for start, end in zip(starts, starts[1:] + [len(lines)])]
        if not paths:
            raise Missing(f"{self.name}: the report of {item} ({delay}) holds no path")
        return paths

    def worst(self, item, delay, need=("slack",)):
        paths = self.paths(item, delay)
        if not paths:
            if item in self.blocked:
                return None
            raise Missing(f"{self.name}: no path for {item} ({delay})")
        for path in paths:
            for field in need:
                if path[field] is None:
                    raise Missing(f"{self.name}: {item} ({delay}) has no {field}")
        if "slack" in need:
            return min(paths, key=lambda path: path["slack"])
        return min(paths, key=lambda path: path["arrival"])

    def line(self, item):
        if (item,) not in self.blocks:
            raise Missing(f"{self.name}: no line {item}")
        return self.blocks[(item,)]

    def period(self, clock):
        line = self.line(f"period:{clock}")
        if len(line) != 1:
            raise Missing(f"{self.name}: the period line of {clock} is not one value")
        return float(line[0])

    def result(self, item, check):
        if (item, check) not in self.results:
            raise Missing(f"{self.name}: no {item} {check} in its results")
        return float(self.results[(item, check)])


def offset(path):
    if len(path["edges"]) != 2:
        raise Missing(f"a path to {path['endpoint']} does not show its two clock edges")
    return path["edges"][1] - path["edges"][0]


def input_figures(run, item):
    """Setup and hold that the chip needs at the pin, and the budget's margins."""
    setup = run.worst(item, "max", ("slack", "external"))
    hold = run.worst(item, "min", ("slack", "external"))
    if setup is None or hold is None:
        return None
    return {"setup": offset(setup) - setup["external"] - setup["slack"], "setup_margin": setup["slack"],
            "setup_budget": offset(setup) - setup["external"],
            "hold": hold["external"] - hold["slack"] - offset(hold), "hold_margin": hold["slack"],
            "hold_budget": hold["external"] - offset(hold), "period": offset(setup)}


def output_figures(run, item):
    """Earliest and latest change after the reference edge at the pins, and the receiver's setup and hold.
    Output delays count from the capturing edge, so the cycle begins one period before it."""
    late = run.worst(item, "max", ("slack", "external"))
    early = run.worst(item, "min", ("slack", "external"))
    if late is None or early is None:
        return None
    if len(late["clocks"]) != 2:
        raise Missing(f"{run.name}: the path of {item} does not show its capturing clock")
    period = run.period(late["clocks"][1])
    latest = period + late["external"] - late["slack"]
    earliest = early["external"] + early["slack"]
    return {"latest": latest, "earliest": earliest, "setup": period - latest, "hold": earliest,
            "setup_margin": late["slack"], "hold_margin": early["slack"], "late": late, "early": early}


def tester_input_figures(run, item):
    """The window after the launching edge in which the pin may change."""
    setup = run.worst(item, "max", ("slack", "external"))
    hold = run.worst(item, "min", ("slack", "external"))
    if setup is None or hold is None:
        return None
    return {"earliest": hold["external"] - hold["slack"], "latest": setup["external"] + setup["slack"],
            "setup_margin": setup["slack"], "hold_margin": hold["slack"]}


def ns(value):
    return f"{value:.2f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def pad_rows(path):
    # The header is the comment line with the column names; other comments are notes
    with open(path) as file:
        lines = [line for line in file if line.strip()]
    names = [line for line in lines if line.startswith("#") and "\t" in line]
    if not names:
        raise Missing(f"{path} has no header line")
    header = names[0].lstrip("#").strip().split("\t")
    for column in ("position", "signal", "direction", "cell"):
        if column not in header:
            raise Missing(f"{path} has no column {column}")
    rows = [line for line in lines if not line.startswith("#")]
    return list(csv.DictReader(rows, fieldnames=header, delimiter="\t"))


def sha256(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="the flat timing's folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--signoff", required=True, help="the chip's sign-off report.json")
    parser.add_argument("--sheet", required=True)
    parser.add_argument("--chip-release", help="the release of the chip's layout, as in 1.1")
    parser.add_argument("--level", help="the chip's sign-off level, where it is not the chip itself")
    args = parser.parse_args()

    for needed in ("func", "shift"):
        if needed not in args.modes:
            sys.exit(f"board-timing: the flat timing has no {needed} mode")
    for needed in ("slow", "fast"):
        if needed not in args.corners:
            sys.exit(f"board-timing: the flat timing has no {needed} corner")

    try:
        runs = {(mode, corner): Run(args.flat, mode, corner) for mode in args.modes for corner in args.corners}
        sections = {}
        corners = [corner for corner in ("slow", "fast") if corner in args.corners]
        functional = [runs[("func", corner)] for corner in corners]

        # Pixel port
        rows = []
        for corner, run in zip(corners, functional):
            for label, item in (("pix_d, rising edge", "pix_d:rise"), ("pix_d, falling edge", "pix_d:fall"),
                                ("pix_lval", "pix_lval:input"), ("pix_fval", "pix_fval:input")):
                figures = input_figures(run, item)
                if figures is None:
                    raise Missing(f"{run.name}: {item} is not timed")
                rows.append([label, corner, ns(figures["setup"]), ns(figures["setup_margin"]),
                             ns(figures["hold"]), ns(figures["hold_margin"])])
        sections["pixel"] = table(["Pin, capturing edge", "Corner", "Setup (ns)", "Margin", "Hold (ns)", "Margin"], rows)

        # Stream link
        rows, fclk = [], []
        for corner, run in zip(corners, functional):
            data = [output_figures(run, item) for item in ("lnk_d:output", "lnk_valid:output")]
            if None in data:
                raise Missing(f"{run.name}: the link outputs are not timed")
            latest = max(figures["latest"] for figures in data)
            earliest = min(figures["earliest"] for figures in data)
            rows.append([corner, ns(earliest), ns(latest), ns(min(figures["setup"] for figures in data)),
                         ns(min(figures["setup_margin"] for figures in data)), ns(earliest),
                         ns(min(figures["hold_margin"] for figures in data))])
            for figures in data:
                for side in ("late", "early"):
                    if figures[side]["network"] is None:
                        raise Missing(f"{run.name}: no lnk_fclk latency in the link output paths")
            fclk.append([corner, ns(min(figures["late"]["network"] for figures in data)),
                         ns(max(figures["early"]["network"] for figures in data))])
        sections["stream"] = table(["Corner", "Earliest change", "Latest change", "Formatter setup", "Margin",
                                    "Formatter hold", "Margin"], rows)
        sections["forwarded"] = table(["Corner", "Shortest (ns)", "Longest (ns)"], fclk)
        rows = []
        for corner, run in zip(corners, functional):
            figures = input_figures(run, "lnk_ready:input")
            if figures is None:
                raise Missing(f"{run.name}: lnk_ready is not timed")
            rows.append(["lnk_ready", corner, ns(figures["setup"]), ns(figures["setup_margin"]),
                         ns(figures["hold"]), ns(figures["hold_margin"])])
        sections["ready"] = table(["Pin", "Corner", "Setup (ns)", "Margin", "Hold (ns)", "Margin"], rows)

        # SPI
        rows, miso = [], []
        for corner, run in zip(corners, functional):
            for name in ("spi_mosi", "spi_cs_n"):
                figures = input_figures(run, f"{name}:input")
                if figures is None:
                    raise Missing(f"{run.name}: {name} is not timed")
                rows.append([name, corner, ns(figures["setup"]), ns(figures["setup_margin"]),
                             ns(figures["hold"]), ns(figures["hold_margin"])])
            figures = output_figures(run, "spi_miso:output")
            if figures is None:
                raise Missing(f"{run.name}: spi_miso is not timed")
            miso.append([corner, ns(figures["earliest"]), ns(figures["latest"]), ns(figures["setup"]),
                         ns(figures["setup_margin"])])
        sections["spi"] = table(["Pin", "Corner", "Setup (ns)", "Margin", "Hold (ns)", "Margin"], rows)
        sections["miso"] = table(["Corner", "Earliest change", "Latest change", "Host setup", "Margin"], miso)

        # Core clock, reset and status
        rows = []
        for corner, run in zip(corners, functional):
            text = [line for line in run.blocks.get(("sys_clk:latency",), []) if LATENCY.match(line)]
            if not text:
                raise Missing(f"{run.name}: no sys_clk latency")
            shortest, longest = (float(value) for value in LATENCY.match(text[0]).groups())
            reset = run.worst("sys_rst_n:input", "max", ("slack", "arrival"))
            latest = max(path["arrival"] for path in run.paths("sys_rst_n:input", "max"))
            rows.append([corner, ns(shortest), ns(longest), ns(run.result("chip", "setup")),
                         ns(run.result("chip", "hold")), ns(latest), ns(reset["slack"])])
        sections["core"] = table(["Corner", "Clock insertion, shortest", "Longest", "Setup margin", "Hold margin",
                                  "Reset arrival, latest", "Margin"], rows)
        rows = []
        for corner, run in zip(corners, functional):
            for name in ("sys_frame_done", "sys_error", "spi_irq"):
                late = run.worst(f"{name}:output", "max", ("slack", "arrival", "bound"))
                early = run.worst(f"{name}:output", "min", ("arrival",))
                clock = run.line(f"{name}:clock_pin")
                if len(clock) != 2:
                    raise Missing(f"{run.name}: the clock pin line of {name} is not PIN VALUE")
                rows.append([name, corner, ns(early["arrival"]), ns(float(clock[1]) + late["arrival"]),
                             ns(late["bound"]), ns(late["slack"])])
        sections["status"] = table(["Pin", "Corner", "Earliest change", "Latest change", "Bound", "Margin"], rows)

        # Supplies and pads
        pads = pad_rows(args.pads)
        supplies = {}
        for row in pads:
            if row["direction"] == "supply":
                supplies.setdefault(row["signal"], []).append(row["position"])
        if not supplies:
            raise Missing(f"{args.pads} lists no supply pads")
        with open(args.signoff) as file:
            report = json.load(file)
        figures = report.get("figures", {})
        for key in ("power_mw", "pad_power_mw"):
            if key not in figures:
                raise Missing(f"{args.signoff} has no figure {key}")
        rows = [[name, len(positions), ", ".join(sorted(positions))] for name, positions in sorted(supplies.items())]
        sections["supplies"] = table(["Supply", "Pads", "Ring positions"], rows) + [
            "", f"The sign-off's power on its workload at the typical corner is "
            f"{figures['power_mw']:.2f} mW, of which {figures['pad_power_mw']:.2f} mW is in the pad cells."]
        drives = {}
        for row in pads:
            if row["direction"] in ("input", "output"):
                drives.setdefault((row["direction"], row["cell"]), []).append(row["signal"])
        rows = []
        for (direction, cell), signals in sorted(drives.items()):
            match = re.search(r"(\d+)mA", cell)
            drive = f"{match.group(1)} mA" if match else "input"
            if direction == "output" and not match:
                raise Missing(f"no drive strength in the name of {cell}")
            rows.append([cell, drive, ", ".join(signals)])
        sections["pads"] = table(["Pad cell", "Drive", "Pins"], rows)

        # Tester
        tester = [mode for mode in args.modes if mode != "func"]
        inputs, outputs = [], []
        with open(os.path.join(args.flat, "ports.tcl")) as file:
            budgets = file.read()
        for mode in tester:
            names = []
            for match in re.finditer(r"\{names \{([^}]*)\} direction (\w+) modes \{([^}]*)\}", budgets):
                if mode in match.group(3).split():
                    names += [(name, match.group(2)) for name in match.group(1).split()]
            if not names:
                raise Missing(f"no tester pins in the port budgets of {mode}")
            for name, direction in names:
                for corner in corners:
                    run = runs[(mode, corner)]
                    if direction == "input":
                        figures = tester_input_figures(run, f"{name}:input")
                        cells = ["held by the mode", "", "", ""] if figures is None else [
                            ns(figures["earliest"]), ns(figures["hold_margin"]), ns(figures["latest"]),
                            ns(figures["setup_margin"])]
                        inputs.append([mode, name, corner] + cells)
                    else:
                        figures = output_figures(run, f"{name}:output")
                        cells = ["held by the mode", "", "", ""] if figures is None else [
                            ns(figures["earliest"]), ns(figures["hold_margin"]), ns(figures["latest"]),
                            ns(figures["setup_margin"])]
                        outputs.append([mode, name, corner] + cells)
        sections["tester_inputs"] = table(["Mode", "Pin", "Corner", "Earliest change", "Margin",
                                           "Latest change", "Margin"], inputs)
        sections["tester_outputs"] = table(["Mode", "Pin", "Corner", "Earliest change", "Margin",
                                            "Latest change", "Margin"], outputs)
    except (Missing, OSError) as error:
        sys.exit(f"board-timing: {error}")

    # Where the figures come from
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", "scripts", "constraints",
                              "flow", "signoff"], capture_output=True, text=True).stdout.strip()
    if not head:
        sys.exit("board-timing: no commit to name")
    inputs = ["wic_chip.v", "wic_lane.v"] + [f"{level}_{corner}.spef" for level in ("wic_chip", "wic_lane")
                                               for corner in corners]
    for name in inputs:
        if not os.path.isfile(os.path.join(args.flat, name)):
            sys.exit(f"board-timing: no {name} in {args.flat}")
    layout = f"run {args.run}"
    if args.chip_release:
        layout = f"release {args.chip_release}'s chip in run {args.run}"
    if args.level:
        layout += f" (sign-off level {args.level})"
    sections["source"] = [
        f"The tables of this sheet were written by scripts/board_timing.py (make board-timing) from the "
        f"flat timing of {layout}, at commit {head}{' with changes to the flow' if changed else ''}, in the modes "
        f"{', '.join(args.modes)} at the {' and '.join(corners)} corners.", ""] + [
        f".. flat input {name} sha256 {sha256(os.path.join(args.flat, name))}" for name in inputs] + [
        f".. flat modes {' '.join(args.modes)}"]

    # Tables between the sheet's markers
    with open(args.sheet) as file:
        lines = file.read().split("\n")
    output, inside, done = [], None, set()
    for line in lines:
        match = MARKER.match(line)
        if match and match.group(1) == "begin":
            if match.group(2) not in sections:
                sys.exit(f"board-timing: {args.sheet} has a marker for {match.group(2)}, which has no table")
            output += [line, ""] + sections[match.group(2)] + [""]
            inside = match.group(2)
        elif match and match.group(1) == "end":
            if inside != match.group(2):
                sys.exit(f"board-timing: {args.sheet}: end of {match.group(2)} without its begin")
            output.append(line)
            done.add(inside)
            inside = None
        elif inside is None:
            output.append(line)
    missing = sorted(set(sections) - done)
    if inside or missing:
        sys.exit(f"board-timing: {args.sheet} lacks the markers of {', '.join(missing) or inside}")
    with open(args.sheet, "w") as file:
        file.write("\n".join(output))
    print(f"board-timing: {len(sections)} tables written into {args.sheet} from {args.flat}, run {args.run}")


if __name__ == "__main__":
    main()
