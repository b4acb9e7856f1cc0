#!/usr/bin/env python3
# Register bank duty, the coder's table gate by update event and SRAM strobes, from the
# routed netlists (which flops, which clock and gate) and a streamed VCD of an RTL run

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_netlist import Design, Library, NetlistError, register_of  # noqa: E402

SRAM_CELL = r"RM_IHPSG13_"
LANE_CELL = "wic_lane"


class DumpError(Exception):
    pass


# VCD header: every variable by its full name

SCOPE = re.compile(r"\$scope\s+\S+\s+(\S+)\s+\$end")
VAR = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(-?\d+)(?::(-?\d+))?\])?\s+\$end")


def read_header(stream):
    variables = {}
    scope = []
    for line in stream:
        if line.startswith("$enddefinitions"):
            return variables
        match = SCOPE.search(line)
        if match:
            scope.append(match.group(1))
            continue
        if line.startswith("$upscope"):
            scope.pop()
            continue
        match = VAR.search(line)
        if match:
            width, code, name, msb, lsb = match.groups()
            width = int(width)
            msb = int(msb) if msb is not None else width - 1
            lsb = int(lsb) if lsb is not None else (msb if match.group(4) is not None else 0)
            variables.setdefault(".".join(scope + [name]), (code, width, msb, lsb))
    raise DumpError("the dump ended inside its header")


def bit_of(variables, full):
    # "a.b.var[3]" is bit 3 of var, or a whole element of an array of single bits
    if full in variables and variables[full][1] == 1:
        return full, variables[full][0], 0
    match = re.fullmatch(r"(.*)\[(\d+)\]", full)
    if match and match.group(1) in variables:
        code, width, msb, lsb = variables[match.group(1)]
        index = int(match.group(2))
        offset = index - lsb if msb >= lsb else lsb - index
        if 0 <= offset < width:
            return match.group(1), code, offset
    return None


def signal(variables, full):
    if full not in variables:
        raise DumpError(f"the dump has no signal {full}")
    return variables[full][0]


def joined(*parts):
    return ".".join(part for part in parts if part)


def number(text):
    try:
        return int(text, 2)
    except ValueError:
        return int(re.sub(r"[xzXZ]", "0", text), 2)


# Measurements

class Census:
    def __init__(self, design, top, scope, variables):
        self.variables = variables
        self.scope = scope
        flops, self.latches = design.flops(top)
        if not flops:
            raise DumpError(f"no flops in {top}")

        # Banks: one RTL register variable (or array element) of one unit
        self.banks = {}
        self.code_masks = defaultdict(list)
        missing = []
        for flop in flops:
            unit, variable = register_of(flop["name"])
            gate = flop["gates"][0].rsplit(".", 1)[0] if flop["gates"] else "free"
            clock = f"{flop['root']}:{flop['edge']}"
            found = bit_of(variables, joined(scope, unit, variable))
            if found is None:
                missing.append(flop["name"])
                continue
            full, code, offset = found
            name = full[len(joined(scope, unit)) + 1:]
            bank = self.banks.setdefault((unit, name), {
                "unit": unit, "variable": name, "bits": 0, "cells": defaultdict(int), "clock": clock,
                "gate": gate, "masks": defaultdict(int), "changes": 0, "bit_changes": 0, "last": None,
                "group": None})
            if bank["gate"] != gate or bank["clock"] != clock:
                raise DumpError(f"bank {unit}.{name} mixes clocks or gates ({flop['name']})")
            bank["bits"] += 1
            bank["cells"][flop["cell"]] += 1
            bank["masks"][code] |= 1 << offset
        if missing:
            raise DumpError(f"{len(missing)} flops have no register in the dump, such as " +
                            ", ".join(missing[:5]))
        self.flop_count = len(flops)
        for bank in self.banks.values():
            for code, mask in bank["masks"].items():
                self.code_masks[code].append((bank, mask))

        # Clock domains by their active edges, gates by the rising edges of their output
        self.edges = defaultdict(list)
        self.clocks = {}
        self.gates = {}
        for bank in self.banks.values():
            root, edge = bank["clock"].split(":")
            if bank["clock"] not in self.clocks:
                self.clocks[bank["clock"]] = {"count": 0}
                self.edges[self.clock_code(root)].append((edge, self.counter(self.clocks[bank["clock"]])))
            if bank["gate"] != "free" and bank["gate"] not in self.gates:
                self.gates[bank["gate"]] = {"count": 0}
                code = signal(variables, joined(scope, bank["gate"], "u_cell.GCLK"))
                self.edges[code].append(("rise", self.counter(self.gates[bank["gate"]])))

        # Sampled on the rising edge of a clock, from the values just before it
        self.samplers = defaultdict(list)
        self.sampled = set()

        # SRAM strobes by the Liberty's states of the clock pin
        self.srams = {}
        for instance, cell in design.cells(top, SRAM_CELL):
            for port in ("A", "B"):
                pins = {pin: joined(scope, instance, f"{port}_{pin}") for pin in ("CLK", "MEN", "WEN", "REN")}
                if pins["CLK"] not in variables:
                    continue
                counts = defaultdict(int)
                self.srams[f"{instance}:{port}"] = {"cell": cell, "states": counts}
                codes = {pin: signal(variables, name) for pin, name in pins.items() if pin != "CLK"}
                self.sampled.update(codes.values())
                self.edges[signal(variables, pins["CLK"])].append(("rise", self.sram_sampler(codes, counts)))
        if not self.srams:
            raise DumpError(f"no SRAM below {top} in the dump")

        lanes = [""] if top == LANE_CELL else [name for name, _ in design.cells(top, LANE_CELL + "$")]
        self.lanes = [self.lane_probe(instance) for instance in lanes]
        self.strip = self.strip_probe() if design.cells(top, r"RM_IHPSG13_1P_2048x64") else None

    @staticmethod
    def counter(target):
        def count(values):
            target["count"] += 1
        return count

    # The clock pin's states as the SRAMs' Liberty names them
    STATES = {(1, 0, 1): "read", (1, 1, 0): "write", (1, 1, 1): "write and read", (0, 0, 1): "idle read strobe",
              (0, 1, 0): "idle write strobe", (0, 1, 1): "idle both strobes", (0, 0, 0): "idle",
              (1, 0, 0): "select alone"}

    def sram_sampler(self, codes, counts):
        def sample(values):
            state = tuple(int(values.get(codes[pin], "0") == "1") for pin in ("MEN", "WEN", "REN"))
            counts[self.STATES[state]] += 1
        return sample

    def need(self, name):
        code = signal(self.variables, joined(self.scope, name))
        self.sampled.add(code)
        return code

    def clock_code(self, root):
        return signal(self.variables, joined(self.scope, root))

    # Lane: tiles, the table gate's events and the tile SRAM's reads by phase and use
    def lane_probe(self, instance):
        prefix = f"{instance}." if instance else ""
        coder = prefix + "u_coder."
        codes = {name: self.need(coder + name) for name in (
            "state", "plane_ready", "valid_3", "coded_children", "hit", "split", "to_b", "hi_clear",
            "pass_3", "low_3", "a_3", "d_3")}
        phases = {name: self.need(prefix + name) for name in (
            "load_write", "wave_read", "wave_write", "sig_read", "code_read")}
        done = self.need(prefix + "st_done")
        probe = {"instance": instance or "lane", "tiles": 0, "cycles": 0, "events": defaultdict(int),
                 "phases": defaultdict(int), "coder_reads": defaultdict(int)}
        groups = {
            "plane start": ("d_significant", "l_significant", "mask_n", "mask_above", "bit_n"),
            "listing": ("listed",),
            "set hit": ("lis_a", "lis_b"),
        }
        probe["groups"] = {}
        for group, names in groups.items():
            members = [bank for bank in self.banks.values()
                       if bank["unit"] == coder.rstrip(".") and bank["variable"] in names]
            if len(members) != len(names):
                raise DumpError(f"{coder}: table banks {names} are not all in the netlist")
            probe["groups"][group] = {"banks": members, "bits": sum(bank["bits"] for bank in members),
                                      "changes": 0, "last": None}
            for bank in members:
                bank["group"] = probe["groups"][group]

        def sample(values):
            get = lambda code: number(values.get(code, "0"))  # noqa: E731
            probe["cycles"] += 1
            if values.get(done) == "1":
                probe["tiles"] += 1
            state = get(codes["state"])
            start = state == 1
            listing = start or (get(codes["valid_3"]) and get(codes["coded_children"]))
            hit = get(codes["hit"])
            set_hit = start or bool(hit & (get(codes["split"]) | get(codes["to_b"]))) or bool(get(codes["hi_clear"]))
            plane = bool(get(codes["plane_ready"]))
            events = probe["events"]
            events["open"] += state != 0
            events["tile start"] += start
            events["plane start"] += plane
            events["listing"] += bool(listing)
            events["set hit"] += set_hit
            events["any"] += bool(listing or set_hit or plane)
            for name, code in phases.items():
                probe["phases"][name] += values.get(code) == "1"
            if get(codes["valid_3"]):
                lis_low = get(codes["pass_3"]) == 1 and get(codes["low_3"])
                used = not lis_low or (get(codes["a_3"]) and get(codes["d_3"]))
                probe["coder_reads"]["used" if used else "unused"] += 1

        self.edges[self.clock_code(self.lane_root(instance))].append(("rise", sample))
        return probe

    def lane_root(self, instance):
        clocks = {bank["clock"] for bank in self.banks.values()
                  if bank["unit"].startswith(instance) or not instance}
        roots = {clock.split(":")[0] for clock in clocks if clock.endswith(":rise")}
        if len(roots) != 1:
            raise DumpError(f"{instance or 'lane'}: flops on {sorted(roots)}, expected one clock")
        return roots.pop()

    # Strip SRAM reads against the words a lane takes (sd_valid, a cycle after the read)
    def strip_probe(self):
        select_buf = self.need("u_core.u_strip_buf.select_buf")
        select_bank = self.need("u_core.u_strip_buf.select_bank")
        valid = self.need("u_core.u_strip_rd.sd_valid")
        taken = defaultdict(int)

        def sample(values):
            if number(values.get(valid, "0")):
                macro = f"u_core.u_strip_buf.u_strip_p{values.get(select_buf, '0')}b{values.get(select_bank, '0')}.u_macro:A"
                taken[macro] += 1

        self.edges[self.clock_code("sys_clk")].append(("rise", sample))
        return taken

    # Stream

    def run(self, stream):
        watched = set(self.code_masks) | set(self.edges) | self.sampled
        values = {}
        time = None
        block = []
        end_time = 0
        for line in stream:
            first = line[:1]
            if first == "#":
                if block:
                    self.apply(block, values, time)
                    block = []
                time = int(line[1:])
                end_time = time
                continue
            if first == "b":
                value, _, code = line[1:].partition(" ")
                code = code.strip()
            elif first in "01xzXZ" and first:
                value = first
                code = line[1:].strip()
            else:
                continue
            if code in watched:
                block.append((code, value))
        if block:
            self.apply(block, values, time)
        if time is None:
            raise DumpError("the dump holds no value changes")
        self.end_time = end_time

    def apply(self, block, values, time):
        # Edges first, sampled on the values before this time step
        for code, value in block:
            watchers = self.edges.get(code)
            if not watchers:
                continue
            old = values.get(code)
            edge = "rise" if (old, value) == ("0", "1") else "fall" if (old, value) == ("1", "0") else None
            for wanted, call in watchers:
                if wanted == edge:
                    call(values)
        for code, value in block:
            old = values.get(code)
            values[code] = value
            masks = self.code_masks.get(code)
            if not masks or old is None or old == value:
                continue
            unknown = "x" in old or "x" in value or "z" in old or "z" in value
            changed = -1 if unknown else number(old) ^ number(value)
            for bank, mask in masks:
                bits = changed & mask
                if not bits:
                    continue
                if not unknown:
                    bank["bit_changes"] += bin(bits).count("1")
                if bank["last"] != time:
                    bank["last"] = time
                    bank["changes"] += 1
                    group = bank["group"]
                    if group is not None and group["last"] != time:
                        group["last"] = time
                        group["changes"] += 1

    # Results

    def result(self):
        banks = []
        for bank in sorted(self.banks.values(), key=lambda item: (item["unit"], item["variable"])):
            cycles = self.clocks[bank["clock"]]["count"]
            if cycles == 0:
                raise DumpError(f"clock {bank['clock']} of {bank['unit']}.{bank['variable']} never rose")
            opened = self.gates[bank["gate"]]["count"] if bank["gate"] != "free" else cycles
            duty = bank["changes"] / cycles
            banks.append({
                "unit": bank["unit"], "variable": bank["variable"], "bits": bank["bits"],
                "cells": dict(bank["cells"]), "clock": bank["clock"], "gate": bank["gate"],
                "cycles": cycles, "clocked": opened, "change_cycles": bank["changes"],
                "bit_changes": bank["bit_changes"], "duty": duty, "open": opened / cycles,
                "stopped_ideal": bank["bits"] * (1 - duty),
                "stopped_now": bank["bits"] * (1 - opened / cycles),
            })
        lanes = []
        for lane in self.lanes:
            lanes.append({
                "instance": lane["instance"], "tiles": lane["tiles"], "cycles": lane["cycles"],
                "events": dict(lane["events"]),
                "phases": dict(lane["phases"]), "coder_reads": dict(lane["coder_reads"]),
                "groups": {name: {"bits": group["bits"], "change_cycles": group["changes"],
                                  "banks": [bank["variable"] for bank in group["banks"]]}
                           for name, group in lane["groups"].items()},
            })
        return {
            "scope": self.scope, "end_ps": self.end_time, "flops": self.flop_count, "latches": self.latches,
            "clocks": {name: clock["count"] for name, clock in self.clocks.items()},
            "gates": {name: gate["count"] for name, gate in self.gates.items()},
            "banks": banks, "lanes": lanes,
            "srams": {name: {"cell": sram["cell"], "states": dict(sram["states"])}
                      for name, sram in self.srams.items()},
            "strip_taken": dict(self.strip) if self.strip is not None else None,
        }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="routed netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance in the dump (tb.dut)")
    parser.add_argument("--vcd", required=True, help="the dump, a file or a named pipe")
    parser.add_argument("--out", required=True, help="JSON of the counts")
    args = parser.parse_args()

    try:
        design = Design(args.netlist, Library(args.liberty))
        with open(args.vcd, errors="replace") as stream:
            variables = read_header(stream)
            census = Census(design, args.top, args.scope, variables)
            census.run(stream)
        result = census.result()
    except (NetlistError, DumpError, OSError) as error:
        print(f"register_duty: FAIL {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    print(f"register_duty: {result['flops']} flops in {len(result['banks'])} banks, "
          f"{', '.join(f'{name} {count} cycles' for name, count in result['clocks'].items())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
