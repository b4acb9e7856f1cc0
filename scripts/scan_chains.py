#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist from scan_in[k] to scan_out[k]."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE)

# Cells a chain passes through: input pin, output pin, and what it does to the bit
THROUGH = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*$"), "A", "X", "buffer"),
    (re.compile(r"sg13g2_inv_\w+$"), "A", "Y", "inverter"),
    (re.compile(r"sg13g2_IOPadIn$"), "pad", "p2c", "pad"),
    (re.compile(r"sg13g2_IOPadOut\w+$"), "c2p", "pad", "pad"),
]
# An AND gate that passes the chain's bit to a scan output while scan_en is high
SCAN_AND = re.compile(r"sg13g2_and2_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*$")
CLOCK_MUX = re.compile(r"sg13g2_mux2_\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w+$")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"cannot read {gap.strip()[:40]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if text[position:].strip():
        raise NetlistError(f"cannot read {text[position:].strip()[:40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []   # (cell, instance, {pin bit: net})
        self.assigns = []     # (target, source)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of the netlist")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected module, found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                name = self.take()
                if name != ",":
                    module.ports.append(name)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                bits = None
                if self.peek()[1] == "[":
                    bits = self.range()
                while True:
                    name = self.take()
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if bits is not None:
                        module.widths[name] = bits
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.net_list(module)
                self.take("=")
                source = self.net_list(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, word)

    def net_list(self, module):
        """Bits of a connection, most significant first."""
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.net_list(module))
                if self.take() == "}":
                    return bits
        kind, value = self.peek()
        self.take()
        if kind == "number":
            size = re.match(r"(\d*)'", value)
            width = int(size.group(1)) if size and size.group(1) else 1
            return [f"const:{value}"] * width
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.widths:
            high, low = module.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        return [value]

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"parameters on an instance of {cell}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.net_list(module) if self.peek()[1] != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


class Tracer:
    def __init__(self, module, macros, clock, macro_clock):
        self.module = module
        self.macros = macros
        self.clock = clock
        self.macro_clock = macro_clock
        self.loads = defaultdict(list)
        self.drivers = {}
        for cell, name, pins in module.instances:
            for pin, net in pins.items():
                self.loads[net].append((cell, name, pin))
                if self.output_pin(cell, pin):
                    self.drivers[net] = (cell, name, pins)
        for target, source in module.assigns:
            self.loads[source].append(("assign", target, "source"))
            self.drivers[target] = ("assign", source, None)
        self.instances = {name: (cell, pins) for cell, name, pins in module.instances}

    @staticmethod
    def output_pin(cell, pin):
        if (CLOCK_GATE.match(cell) and pin == "GCLK") or (CLOCK_MUX.match(cell) and pin == "X"):
            return True
        for pattern, _, output, _ in THROUGH:
            if pattern.match(cell) and pin == output:
                return True
        return False

    def hops(self, net, end):
        """Next chain elements after a net, through buffers, inverters and pads."""
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end:
                found.append(("end", end, inversions))
            for cell, name, pin in self.loads.get(net, ()):
                if cell == "assign":
                    stack.append((name, inversions))
                    continue
                pins = self.instances[name][1]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, inversions))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", name, inversions))
                elif cell in self.macros and pin.startswith("scan_in["):
                    found.append(("macro", name, inversions, pin))
                elif SCAN_AND.match(cell) and pin == "A" and "X" in pins:
                    enable, inverted = self.source(pins.get("B"))
                    if enable == "scan_en" and not inverted:
                        stack.append((pins["X"], inversions))
                else:
                    for pattern, input_pin, output_pin, kind in THROUGH:
                        if pattern.match(cell) and pin == input_pin and output_pin in pins:
                            stack.append((pins[output_pin], inversions + (kind == "inverter")))
        return found

    def source(self, net, clock=False):
        """The port behind a pin through buffers, inverters and pads, and whether it arrives
        inverted. On a clock, clock gates pass their clock and clock muxes their test input
        (A1), which shift mode selects."""
        inversions = 0
        for _ in range(1000):
            if net in self.module.directions or net not in self.drivers:
                return net, inversions % 2
            cell, name, pins = self.drivers[net]
            if cell == "assign":
                net = name
            elif clock and CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            elif clock and CLOCK_MUX.match(cell):
                net = pins.get("A1")
            else:
                for pattern, input_pin, _, kind in THROUGH:
                    if pattern.match(cell):
                        net = pins.get(input_pin)
                        inversions += kind == "inverter"
                        break
                else:
                    return f"{name} ({cell})", inversions % 2
        return net, inversions % 2

    def chain(self, k):
        start = f"scan_in[{k}]"
        end = f"scan_out[{k}]"
        net = start
        elements = []
        length = 0
        inversions = 0
        problems = []
        visited = set()
        while True:
            found = self.hops(net, end)
            if not found:
                problems.append(f"chain {k} stops at net {net} after {length} flops")
                break
            if len(found) > 1:
                names = ", ".join(f"{item[0]} {item[1]}" for item in found[:6])
                problems.append(f"chain {k} forks at net {net}: {names}")
                break
            item = found[0]
            kind, name, hop_inversions = item[0], item[1], item[2]
            inversions += hop_inversions
            if kind == "end":
                break
            if name in visited:
                problems.append(f"chain {k} loops at {name}")
                break
            visited.add(name)
            cell, pins = self.instances[name]
            if kind in ("flop", "latch"):
                clock_pin = "CLK" if kind == "flop" else "GATE_N"
                root, inverted = self.source(pins.get(clock_pin), clock=True)
                if root != self.clock:
                    problems.append(f"chain {k}: clock of {name} comes from {root}, not {self.clock}")
            if kind == "flop":
                length += 1
                elements.append(("flop", name, inverted))
                net = pins.get("Q")
                enable, inverted = self.source(pins.get("SCE"))
                if enable != "scan_en" or inverted:
                    problems.append(f"chain {k}: scan enable of {name} comes from {enable}"
                                    f"{' inverted' if inverted else ''}")
            elif kind == "latch":
                elements.append(("latch", name, inverted))
                net = pins.get("Q")
            else:
                pin = item[3]
                segment = int(pin[len("scan_in["):-1])
                segments = self.macros[cell]
                if segment >= len(segments):
                    problems.append(f"chain {k}: {cell} has no segment {segment}")
                    break
                length += segments[segment]["length"]
                root, inverted = self.source(pins.get(self.macro_clock), clock=True)
                if root != self.clock:
                    problems.append(f"chain {k}: clock of {name} comes from {root}, not {self.clock}")
                elements.append(("macro", name, segment, segments[segment]["length"], inverted, cell))
                net = pins.get(f"scan_out[{segment}]")
            if net is None:
                problems.append(f"chain {k}: {name} has no output connected")
                break
        if inversions % 2:
            problems.append(f"chain {k} inverts the bit")
        return {"length": length, "elements": elements, "problems": problems}


# Times in periods of the clock port, whose rising edges fall on whole numbers. The
# testbench drives and samples the scan pins a quarter period before a rising edge.
STROBE = -0.25
CLOCK_TO_Q = 0.01


def arrival(elements, macros, inverted, time):
    """When a bit that reaches the chain at time has passed its elements."""
    for element in elements:
        kind = element[0]
        if kind == "flop":
            if element[2] != inverted:
                time = math.floor(time - 0.5) + 1.5 + CLOCK_TO_Q
            else:
                time = math.floor(time) + 1 + CLOCK_TO_Q
        elif kind == "latch":
            # Open while its gate clock is low
            fall = 0.0 if element[2] != inverted else 0.5
            since_fall = (time - fall) % 1.0
            if since_fall >= 0.5:
                time += 1.0 - since_fall + CLOCK_TO_Q
        else:
            segment = macros[element[5]][element[2]]["elements"]
            time = arrival(segment, macros, element[4] != inverted, time)
    return time


def shifts(elements, macros):
    """Rising edges from a bit driven at scan_in to its sample at scan_out."""
    return math.ceil(arrival(elements, macros, False, STROBE) - STROBE)


def read_report(path):
    chains = defaultdict(list)
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) != 2 or not words[0].isdigit():
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()!r}")
            chains[int(words[0])].append(words[1].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=CHAINS.json")
    parser.add_argument("--clock", default="clk", help="the clock port in shift mode")
    parser.add_argument("--macro-clock", default="clk", help="the macros' clock pin")
    parser.add_argument("--report", help="stitching report: chain and flop name a line")
    parser.add_argument("--balance", type=float, default=0.10,
                        help="largest spread of the lengths, as a share of the shortest")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--plusargs", help="write the lengths here as +scan_lengthK=N")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        with open(path) as source:
            try:
                modules.update(Parser(source.read()).modules())
            except NetlistError as error:
                sys.exit(f"scan: {path}: {error}")
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in {' '.join(args.netlist)}")
    module = modules[args.top]

    macros = {}
    for item in args.macro:
        cell, path = item.split("=", 1)
        with open(path) as source:
            macros[cell] = json.load(source)["chains"]

    tracer = Tracer(module, macros, args.clock, args.macro_clock)

    problems = []
    chains = [tracer.chain(k) for k in range(args.chains)]
    for chain in chains:
        problems.extend(chain["problems"])

    # Full scan: every flop a scan flop, and each on a chain
    on_chains = {element[1] for chain in chains for element in chain["elements"]
                 if element[0] == "flop"}
    scan_flops = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell)]
    plain_flops = [name for cell, name, _ in module.instances if PLAIN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in on_chains]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")

    # Against the stitching report, flop by flop
    if args.report:
        reported = read_report(args.report)
        for k, chain in enumerate(chains):
            traced = [element[1] for element in chain["elements"] if element[0] == "flop"]
            listed = [name for name in reported.get(k, []) if "/" not in name]
            if traced != listed:
                position = next((i for i, (a, b) in enumerate(zip(traced, listed)) if a != b),
                                min(len(traced), len(listed)))
                problems.append(f"chain {k}: {len(traced)} flops traced, {len(listed)} in the report, "
                                f"first difference at position {position}")

    for chain in chains:
        chain["shift"] = shifts(chain["elements"], macros)
    lengths = [chain["shift"] for chain in chains]
    for k, chain in enumerate(chains):
        latches = sum(element[0] == "latch" for element in chain["elements"])
        macro_parts = [element for element in chain["elements"] if element[0] == "macro"]
        own = chain["length"] - sum(element[3] for element in macro_parts)
        falling = sum(element[0] == "flop" and element[2] for element in chain["elements"])
        line = (f"scan: chain {k} shifts {chain['shift']}, length {chain['length']}: {own} flops "
                f"({falling} on the falling edge), {latches} lockup latches")
        if macro_parts:
            line += ", " + " + ".join(f"{element[3]} in {element[1]}" for element in macro_parts)
        print(line)
    shortest, longest = min(lengths), max(lengths)
    spread = (longest - shortest) / shortest if shortest else float("inf")
    print(f"scan: {len(scan_flops)} scan flops, lengths {shortest} to {longest}, spread {spread:.1%}")
    if spread > args.balance:
        problems.append(f"chain lengths {shortest} to {longest} differ by {spread:.1%}, "
                        f"more than {args.balance:.0%}")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"top": args.top, "chains": chains, "problems": problems}, out, indent=1)
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write(" ".join(f"+scan_length{k}={n}" for k, n in enumerate(lengths)) + "\n")

    for problem in problems:
        print(f"scan: FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
