#!/usr/bin/env python3
"""Check scan capture runs: crossings between clock domains take their old values."""

import argparse
import json
import re
import sys
from collections import defaultdict
from random import Random
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import (CLOCK_GATE, CLOCK_MUX, LATCH, PLAIN_FLOP, SCAN_FLOP,  # noqa: E402
                         NetlistError, Parser)

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
INPUT_PAD = re.compile(r"sg13g2_IOPadIn$")
MEMORY = re.compile(r"RM_IHPSG13_\w+$")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}

# Clock muxes of the chip's domains; sys_clk reaches the core without one
DOMAIN_MUXES = {"u_pix_clkmux": "pix", "u_lnk_clkmux": "lnk", "u_spi_clkmux": "spi"}
DOMAIN_PORTS = {"sys_clk": "sys", "clk": "sys"}

LINE = re.compile(r"^CAPTURE (load|unload) (\d+) (\d+) ([01xz]*)$")


def read_functions(paths):
    """Output functions of the library's combinational cells, as Python expressions."""
    functions = {}
    cell = pin = None
    for path in paths:
        with open(path) as library:
            for line in library:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin and "IQ" not in found.group(1):
                    text = found.group(1)
                    for old, new in (("!", " not "), ("*", " and "), ("+", " or "), ("^", " != ")):
                        text = text.replace(old, new)
                    functions[(cell, pin)] = compile(text.strip(), f"{cell}/{pin}", "eval")
    return functions


class Level:
    """One module of the netlist: drivers, clock domains and the cone of each flop's D."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.cells = {name: (cell, pins) for cell, name, pins in module.instances}
        self.drivers = {}
        for cell, name, pins in module.instances:
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.drivers[net] = (cell, name, pin)
        for target, source in module.assigns:
            self.drivers[target] = ("assign", source, None)

    def is_output(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].directions.get(pin.split("[")[0]) == "output"
        if MEMORY.match(cell):
            return "_DOUT" in pin
        return pin in CELL_OUTPUTS

    def clock(self, net):
        """Domain, whether the clock arrives inverted, and whether a clock gate is passed."""
        inverted = False
        gated = False
        for _ in range(1000):
            if net in self.module.directions:
                return DOMAIN_PORTS.get(net, f"port {net}"), inverted, gated
            if net not in self.drivers:
                return f"undriven {net}", inverted, gated
            cell, name, _ = self.drivers[net]
            pins = self.cells.get(name, (None, {}))[1]
            if cell == "assign":
                net = name
            elif BUFFER.match(cell):
                net = pins["A"]
            elif INPUT_PAD.match(cell):
                net = pins["pad"]
            elif INVERTER.match(cell):
                net = pins["A"]
                inverted = not inverted
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"]
                gated = True
            elif CLOCK_MUX.match(cell):
                for mux, domain in DOMAIN_MUXES.items():
                    if mux in name:
                        return domain, inverted, gated
                return f"mux {name}", inverted, gated
            else:
                return f"{cell} {name}", inverted, gated
        return "loop", inverted, gated

    def element_clock(self, name, pin=None):
        cell, pins = self.cells[name]
        if MEMORY.match(cell) and pin and pin[:2] in ("A_", "B_"):
            return self.clock(pins[pin[:2] + "CLK"])
        if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
            return self.clock(pins["CLK"])
        if LATCH.match(cell):
            return self.clock(pins["GATE_N"])
        if MEMORY.match(cell):
            return self.clock(pins.get("A_CLK") or pins.get("B_CLK"))
        raise NetlistError(f"{name} ({cell}) has no clock")

    def cone(self, net):
        """Sources of a net through combinational cells: (kind, name, pin)."""
        sources = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("const:"):
                continue
            if net in self.module.directions:
                sources.add(("port", net, None))
                continue
            if net not in self.drivers:
                continue
            cell, name, pin = self.drivers[net]
            if cell == "assign":
                stack.append(name)
            elif SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell) or LATCH.match(cell):
                sources.add(("flop", name, pin))
            elif MEMORY.match(cell) or cell in self.blocks:
                sources.add(("block", name, pin))
            elif TIE.match(cell):
                continue
            elif INPUT_PAD.match(cell):
                sources.add(("port", self.cells[name][1]["pad"], None))
            else:
                for input_pin, input_net in self.cells[name][1].items():
                    if not self.is_output(cell, input_pin) and input_pin != "pad":
                        stack.append(input_net)
        return sources

    def next_state(self, flop, functions, held):
        """The value a flop takes in a capture, as a function of the flops' loaded values and
        of free inputs, and the flops and free inputs it depends on."""
        cell, pins = self.cells[flop]
        flops = set()
        free = set()

        def value(net, state, memo):
            if net in memo:
                return memo[net]
            if net.startswith("const:"):
                result = net.rstrip("'").endswith("1")
            elif net in self.module.directions:
                result = held[net] if net in held else state[("free", net)]
            elif net not in self.drivers:
                result = state[("free", net)]
            else:
                driver, name, pin = self.drivers[net]
                if driver == "assign":
                    result = value(name, state, memo)
                elif SCAN_FLOP.match(driver) or PLAIN_FLOP.match(driver):
                    result = state[name]
                elif INPUT_PAD.match(driver):
                    result = value(self.cells[name][1]["pad"], state, memo)
                elif TIE.match(driver):
                    result = driver.endswith("hi")
                elif (driver, pin) in functions:
                    inputs = {input_pin: value(input_net, state, memo)
                              for input_pin, input_net in self.cells[name][1].items()
                              if input_pin != pin}
                    result = bool(eval(functions[(driver, pin)], {}, inputs))
                else:
                    result = state[("free", f"{name}/{pin}")]
            memo[net] = result
            return result

        def collect(net, seen):
            if net in seen or net.startswith("const:"):
                return
            seen.add(net)
            if net in self.module.directions:
                if net not in held:
                    free.add(("free", net))
                return
            if net not in self.drivers:
                free.add(("free", net))
                return
            driver, name, pin = self.drivers[net]
            if driver == "assign":
                collect(name, seen)
            elif SCAN_FLOP.match(driver) or PLAIN_FLOP.match(driver):
                flops.add(name)
            elif INPUT_PAD.match(driver):
                collect(self.cells[name][1]["pad"], seen)
            elif TIE.match(driver):
                return
            elif (driver, pin) in functions:
                for input_pin, input_net in self.cells[name][1].items():
                    if input_pin != pin:
                        collect(input_net, seen)
            else:
                free.add(("free", f"{name}/{pin}"))

        # A clock gate passes the capture edge only where its enable is high
        gate = None
        net = pins["CLK"]
        for _ in range(100):
            if net not in self.drivers or self.drivers[net][0] == "assign":
                break
            driver, name, _ = self.drivers[net]
            if CLOCK_GATE.match(driver):
                gate = self.cells[name][1]["GATE"]
                break
            if not (BUFFER.match(driver) or INVERTER.match(driver)):
                break
            net = self.cells[name][1]["A"]
        seen = set()
        collect(pins["D"], seen)
        if gate:
            collect(gate, seen)
        flops.add(flop)

        def evaluate(state):
            memo = {}
            enabled = value(gate, state, memo) if gate else True
            return value(pins["D"], state, memo) if enabled else state[flop]

        return evaluate, sorted(flops), sorted(free)

    def direct(self, net):
        """The flop whose Q reaches a net through buffers and inverters alone, and the parity."""
        inverted = False
        for _ in range(100):
            if net not in self.drivers:
                return None
            cell, name, pin = self.drivers[net]
            if cell == "assign":
                net = name
            elif BUFFER.match(cell):
                net = self.cells[name][1]["A"]
            elif INVERTER.match(cell):
                net = self.cells[name][1]["A"]
                inverted = not inverted
            elif (SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell)) and pin == "Q":
                return name, inverted
            else:
                return None
        return None


def expand(chip_chain, lane_chains):
    """A chip chain as its flops and latches in order: (kind, name, on the inverted clock)."""
    elements = []
    for element in chip_chain["elements"]:
        if element[0] in ("flop", "latch"):
            elements.append((element[0], element[1], bool(element[2])))
        else:
            _, instance, segment, _, inverted, _ = element
            for inner in lane_chains[segment]["elements"]:
                if inner[0] not in ("flop", "latch"):
                    raise NetlistError(f"nested block in {instance}")
                elements.append((inner[0], f"{instance}/{inner[1]}", bool(inner[2]) != bool(inverted)))
    return elements


def shift_model(elements, shifts):
    """Which load bit each flop holds before the capture edge, and which flop's captured value
    each unload sample shows. Latches are open while their gate clock is low; the testbench
    drives and samples a quarter period before each rising edge."""
    values = [("none",)] * len(elements)

    def period(scan_in):
        nonlocal values
        for falling in (False, True):
            before = [scan_in] + values[:-1]
            values = [before[i] if kind == "flop" and inv == falling else values[i]
                      for i, (kind, _, inv) in enumerate(elements)]
            # Latches open while their gate clock is low: after the falling edge, or after the
            # rising one on the inverted clock
            for i, (kind, _, inv) in enumerate(elements):
                if kind == "latch" and inv != falling:
                    values[i] = values[i - 1] if i else scan_in

    for i in range(shifts):
        period(("load", i))
    loaded = {name: values[i] for i, (kind, name, _) in enumerate(elements) if kind == "flop"}

    # Capture period: every flop takes its own value, the latches follow
    values = [("captured", name) if kind == "flop" else values[i]
              for i, (kind, name, _) in enumerate(elements)]
    for i, (kind, _, _) in enumerate(elements):
        if kind == "latch":
            values[i] = values[i - 1] if i else ("none",)
    unloaded = []
    for i in range(shifts):
        unloaded.append(values[-1])
        period(("none",))
    return loaded, unloaded


def read_run(path):
    lines = {}
    done = False
    with open(path, errors="replace") as log:
        for text in log:
            match = LINE.match(text.rstrip("\n"))
            if match:
                lines[(match[1], int(match[2]), int(match[3]))] = match[4]
            elif text.startswith("CAPTURE DONE"):
                done = True
    return lines, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chip-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--chip-chains", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--survey", help="log of a zero-delay run of many patterns to choose from")
    parser.add_argument("--select", type=int, default=8, help="patterns to choose from the survey")
    parser.add_argument("--select-out", help="write the chosen patterns here as plusargs")
    parser.add_argument("--liberty", nargs="*", default=[], help="cell functions for directed loads")
    parser.add_argument("--held", nargs="*", default=["test_mode=1", "scan_en=0", "sys_rst_n=1"],
                        help="pins held in the capture cycle")
    parser.add_argument("--search", type=int, default=20000, help="draws for a directed load")
    parser.add_argument("--directed-base", type=int, default=1000,
                        help="pattern numbers of directed loads start here")
    parser.add_argument("--reference", help="log of the zero-delay run")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=LOG",
                        help="a delay-annotated run")
    parser.add_argument("--annotation", action="append", default=[], metavar="NAME=FILE",
                        help="annotation counts of a run: cells, matched, missing, errors, violations")
    parser.add_argument("--patterns", type=int, required=True, help="patterns in each run")
    parser.add_argument("--lengths", type=int, nargs=4, required=True)
    parser.add_argument("--crossings", help="write the crossings and their coverage here")
    args = parser.parse_args()
    problems = []

    # Netlists and chains
    modules = {}
    for path in (args.chip_netlist, args.lane_netlist):
        with open(path) as source:
            modules.update(Parser(source.read()).modules())
    lane = Level(modules["wic_lane"], {})
    chip = Level(modules["wic_chip"], {"wic_lane": modules["wic_lane"]})
    with open(args.chip_chains) as source:
        chip_chains = json.load(source)["chains"]
    with open(args.lane_chains) as source:
        lane_chains = json.load(source)["chains"]
    lane_instances = sorted({element[1] for chain in chip_chains for element in chain["elements"]
                             if element[0] == "macro"})

    # Domains: the lane runs on its clock port alone
    domain_of = {}
    gated = set()
    for level, prefix in [(chip, "")] + [(lane, f"{name}/") for name in lane_instances]:
        for cell, name, _ in level.module.instances:
            if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                domain, inverted, behind_gate = level.element_clock(name)
                domain_of[prefix + name] = (domain, inverted)
                if behind_gate:
                    gated.add(prefix + name)
    lane_domains = {domain_of[name][0] for name in domain_of if "/" in name}
    if lane_domains != {"sys"}:
        problems.append(f"lane flops on clocks {sorted(lane_domains)}, expected sys alone")
    unknown = sorted({domain for domain, _ in domain_of.values()} - {"sys", "pix", "lnk", "spi"})
    if unknown:
        problems.append(f"flops on unknown clocks: {', '.join(unknown)}")

    # Domains of the lanes' input pins, from the chip's side
    pin_domains = {}
    for cell, name, pins in chip.module.instances:
        if cell != "wic_lane":
            continue
        for pin, net in pins.items():
            if chip.is_output(cell, pin):
                continue
            sources = chip.cone(net)
            pin_domains[(name, pin)] = {domain_of[source][0] for kind, source, _ in sources
                                        if kind == "flop" and source in domain_of}

    def source_domains(level, prefix, sources):
        found = defaultdict(list)
        for kind, name, pin in sources:
            if kind == "flop" and prefix + name in domain_of:
                found[domain_of[prefix + name][0]].append(prefix + name)
            elif kind == "block" and level is chip and chip.cells[name][0] == "wic_lane":
                found["sys"].append(f"{name}/{pin}")
            elif kind == "block":
                found[level.element_clock(name, pin)[0]].append(f"{prefix}{name}/{pin}")
            elif kind == "port" and prefix:
                for domain in pin_domains.get((prefix[:-1], name), ()):
                    found[domain].append(f"{prefix}{name}")
        return found

    # Crossings: flops whose functional input has a source on another domain's clock
    crossings = {}
    direct = {}
    for level, prefix in [(chip, "")] + [(lane, f"{name}/") for name in lane_instances]:
        for cell, name, pins in level.module.instances:
            if not SCAN_FLOP.match(cell):
                continue
            full = prefix + name
            own = domain_of[full][0]
            found = source_domains(level, prefix, level.cone(pins["D"]))
            others = {domain: names for domain, names in found.items() if domain != own}
            if others:
                crossings[full] = others
            source = level.direct(pins["D"])
            if source is not None:
                direct[full] = (prefix + source[0], source[1])

    # Shift model of every chain
    elements = [expand(chain, lane_chains) for chain in chip_chains]
    chain_of = {}
    loaded_bit = {}
    unload_position = {}
    for k, chain_elements in enumerate(elements):
        loaded, unloaded = shift_model(chain_elements, max(args.lengths))
        offset = max(args.lengths) - args.lengths[k]
        for name, label in loaded.items():
            chain_of[name] = k
            if label[0] == "load" and label[1] >= offset:
                loaded_bit[name] = label[1] - offset
        for position, label in enumerate(unloaded[:args.lengths[k]]):
            if label[0] == "captured":
                unload_position[label[1]] = position
    missing_load = sorted(set(chain_of) - set(loaded_bit))
    if missing_load:
        problems.append(f"{len(missing_load)} flops hold no load bit, such as {missing_load[0]}")
    hidden = sorted(set(chain_of) - set(unload_position))
    not_on_chain = sorted(set(name for name in domain_of) - set(chain_of))
    if not_on_chain:
        problems.append(f"{len(not_on_chain)} flops are on no chain, such as {not_on_chain[0]}")

    def value(log, kind, pattern, name):
        k = chain_of[name]
        index = loaded_bit.get(name) if kind == "load" else unload_position.get(name)
        bits = log.get((kind, pattern, k), "")
        return bits[index] if index is not None and index < len(bits) else None

    def changed(log, pattern):
        """Crossing flops with a source on another clock that changed in the capture."""
        found = set()
        for target, others in crossings.items():
            for sources in others.values():
                for source in sources:
                    if source not in domain_of:
                        continue
                    old = value(log, "load", pattern, source)
                    new = value(log, "unload", pattern, source)
                    if old in ("0", "1") and new in ("0", "1") and old != new:
                        found.add(target)
        return found

    # Survey: choose the patterns that change the sources of the most crossings
    if args.survey:
        survey, done = read_run(args.survey)
        numbers = sorted({pattern for _, pattern, _ in survey})
        if not done or len(numbers) != args.patterns:
            problems.append(f"survey {args.survey}: {len(numbers)} of {args.patterns} patterns"
                            f"{'' if done else ', not finished'}")
        reached = {pattern: changed(survey, pattern) for pattern in numbers}
        chosen = []
        covered = set()
        while len(chosen) < args.select and reached:
            best = max(sorted(reached), key=lambda pattern: len(reached[pattern] - covered))
            if not reached[best] - covered and chosen:
                break
            chosen.append(best)
            covered |= reached.pop(best)
        everything = set().union(*reached.values(), covered) if reached else covered
        print(f"capture: survey of {len(numbers)} patterns changes a source of {len(everything)} of "
              f"{len(crossings)} crossing flops; patterns {' '.join(map(str, chosen))} reach "
              f"{len(covered)}")

        # Directed loads: for each source of a crossing that no drawn pattern changed, search
        # the loads of the flops in its input cone for one that changes it whatever the free
        # inputs (memories, other pins) hold, then pack such loads into a few more patterns
        functions = read_functions(args.liberty)
        held = dict(item.split("=") for item in args.held)
        held = {port: value == "1" for port, value in held.items()}
        sources = sorted({source for target, others in crossings.items() if target not in everything
                          for names in others.values() for source in names
                          if source in domain_of and "/" not in source})
        random = Random(1)
        directed = []
        unreached = []
        for source in sources:
            evaluate, flops, free = chip.next_state(source, functions, held)
            if any(flop not in loaded_bit for flop in flops):
                unreached.append(f"{source} (a flop of its cone holds no load bit)")
                continue
            found = None
            for trial in range(args.search):
                density = (0.5, 0.15, 0.85, 0.03, 0.97)[trial % 5]
                state = {flop: random.random() < density for flop in flops}
                changes = True
                for _ in range(8):
                    state.update({item: random.random() < 0.5 for item in free})
                    if evaluate(state) == state[source]:
                        changes = False
                        break
                if changes:
                    found = {flop: state[flop] for flop in flops}
                    break
            if found is None:
                unreached.append(f"{source} ({args.search} draws of {len(flops)} flops)")
                continue
            for forced in directed:
                if all(forced.get(flop, bit) == bit for flop, bit in found.items()):
                    forced.update(found)
                    break
            else:
                directed.append(dict(found))
        print(f"capture: directed loads change {len(sources) - len(unreached)} of {len(sources)} "
              f"sources left unchanged by the survey, in {len(directed)} patterns")
        for item in unreached:
            print(f"capture: no directed load changes {item}")
        words = [f"+capture_pattern{i}={pattern}" for i, pattern in enumerate(chosen)]
        for place, forced in enumerate(directed, len(chosen)):
            words.append(f"+capture_pattern{place}={args.directed_base + place}")
            words.append(f"+capture_force{place}=" + ",".join(
                f"{chain_of[flop]}:{loaded_bit[flop]}:{int(bit)}" for flop, bit in sorted(forced.items())))
        if args.select_out and not problems:
            with open(args.select_out, "w") as out:
                out.write(f"+capture_patterns={len(chosen) + len(directed)} " + " ".join(words) + "\n")
        for problem in problems:
            print(f"capture: FAIL {problem}")
        print("CAPTURE FAIL" if problems else "CAPTURE SELECTED")
        return 1 if problems else 0

    # Runs: every line present, and the annotated runs equal to the reference
    if not args.reference:
        sys.exit("capture: no reference run (--reference)")
    reference, done = read_run(args.reference)
    numbers = sorted({pattern for _, pattern, _ in reference})
    if not done:
        problems.append(f"{args.reference} did not finish")
    if len(numbers) != args.patterns:
        problems.append(f"{args.reference}: {len(numbers)} patterns, expected {args.patterns}")
    runs = {}
    for item in args.run:
        name, path = item.split("=", 1)
        runs[name], done = read_run(path)
        if not done:
            problems.append(f"run {name} ({path}) did not finish")
    for name, log in [("reference", reference)] + list(runs.items()):
        for pattern in numbers:
            for k in range(4):
                for kind in ("load", "unload"):
                    bits = log.get((kind, pattern, k))
                    if bits is None or len(bits) != args.lengths[k]:
                        problems.append(f"{name}: no {kind} line of {args.lengths[k]} bits for "
                                        f"pattern {pattern}, chain {k}")

    for name, log in runs.items():
        differences = 0
        for pattern in numbers:
            for k in range(4):
                expected = reference.get(("unload", pattern, k), "")
                found = log.get(("unload", pattern, k), "")
                flops = {position: flop for flop, position in unload_position.items()
                         if chain_of[flop] == k}
                for position, (want, got) in enumerate(zip(expected, found)):
                    if want != got:
                        differences += 1
                        if differences <= 20:
                            flop = flops.get(position, "no flop")
                            origin = domain_of.get(flop, ("?",))[0]
                            crossing = " (crossing)" if flop in crossings else ""
                            print(f"capture: {name} pattern {pattern} chain {k} sample {position}: "
                                  f"{got}, reference {want}, {flop} on {origin}{crossing}")
        print(f"capture: {name}: {differences} samples differ from the reference")
        if differences:
            problems.append(f"{name}: {differences} unloaded samples differ from the reference")

    # Annotation: cells matched, nothing missing, no parse error, no timing check violated
    for item in args.annotation:
        name, path = item.split("=", 1)
        try:
            counts = dict(line.split() for line in Path(path).read_text().split("\n") if line.strip())
            counts = {key: int(number) for key, number in counts.items()}
            for key in ("cells", "matched", "missing", "errors", "violations"):
                counts[key]
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{name}: annotation counts unread ({path}: {error})")
            continue
        print(f"capture: {name}: {counts['matched']} of {counts['cells']} cells annotated, "
              f"{counts['missing']} not found, {counts['errors']} errors, "
              f"{counts['violations']} timing check violations")
        if counts["matched"] == 0 or counts["matched"] != counts["cells"] or counts["missing"]:
            problems.append(f"{name}: {counts['matched']} of {counts['cells']} cells annotated")
        if counts["errors"]:
            problems.append(f"{name}: {counts['errors']} annotation errors")
        if counts["violations"]:
            problems.append(f"{name}: {counts['violations']} timing check violations")
    if len(args.annotation) != len(runs):
        problems.append(f"{len(runs)} annotated runs, {len(args.annotation)} annotation counts")

    # Direct paths: a flop fed by one flop's Q, on an ungated clock, takes that flop's old value
    expected_checked = 0
    for name, log in [("reference", reference)] + list(runs.items()):
        wrong = 0
        for target, (source, inverted) in sorted(direct.items()):
            if target in gated or target not in unload_position:
                continue
            for pattern in numbers:
                old = value(log, "load", pattern, source)
                got = value(log, "unload", pattern, target)
                if old not in ("0", "1"):
                    continue
                want = str(int(old) ^ int(inverted))
                expected_checked += name == "reference"
                if got != want:
                    wrong += 1
                    if wrong <= 10:
                        print(f"capture: {name} pattern {pattern}: {target} took {got}, "
                              f"the old value of {source} is {old}")
        if wrong:
            problems.append(f"{name}: {wrong} flops on direct paths did not take their source's old value")
    print(f"capture: {expected_checked} captures on direct flop-to-flop paths held against the "
          f"source's old value in the reference")

    # Crossings, by chain and domains, and whether some source changed in a capture
    rows = []
    summary = defaultdict(lambda: [0, 0, 0])
    reached = [changed(reference, pattern) for pattern in numbers]
    for target, others in sorted(crossings.items()):
        own = domain_of[target][0]
        toggled = sum(target in found for found in reached)
        observed = target in unload_position
        kind = "direct" if target in direct and direct[target][0] in sum(others.values(), []) else "logic"
        key = (chain_of.get(target, -1), " <- ".join([own, "+".join(sorted(others))]))
        summary[key][0] += 1
        summary[key][1] += observed and toggled > 0
        summary[key][2] += kind == "direct"
        rows.append(f"{target}\tchain {chain_of.get(target, '-')}\t{own}\t"
                    f"{','.join(sorted(others))}\t{kind}\t"
                    f"{'observed' if observed else 'not observed'}\t{toggled}/{len(numbers)}\t"
                    f"{' '.join(sorted(sum(others.values(), [])))[:200]}")
    for (k, domains), (count, covered, direct_count) in sorted(summary.items()):
        print(f"capture: chain {k}: {count} crossing flops {domains} ({direct_count} direct), "
              f"{covered} seen after a source on the other clock changed")
    if args.crossings:
        with open(args.crossings, "w") as out:
            out.write("flop\tchain\tdomain\tsource domains\tpath\tunload\tpatterns with a "
                      "changed source\tsources\n")
            out.write("\n".join(rows) + "\n")
    if not crossings:
        problems.append("no crossing between domains found")
    unseen = sorted(target for target in crossings if target not in unload_position)
    if unseen:
        problems.append(f"{len(unseen)} crossing flops' captures are not seen at scan_out, "
                        f"such as {unseen[0]}")
    idle = sorted(target for target in crossings if not any(target in found for found in reached))
    for target in idle:
        print(f"capture: note: no source of {target} on another clock changed in a capture")
    per_chain = defaultdict(lambda: defaultdict(int))
    for name, k in chain_of.items():
        per_chain[k][domain_of[name][0] + (" falling" if domain_of[name][1] else "")] += 1
    for k in sorted(per_chain):
        print(f"capture: chain {k} holds " + ", ".join(f"{count} {domain}" for domain, count
                                                       in sorted(per_chain[k].items())))
    for name in hidden:
        print(f"capture: note: the capture of {name} is not seen at scan_out (a rising-edge flop "
              f"before a falling-edge one)")

    for problem in problems:
        print(f"capture: FAIL {problem}")
    print("CAPTURE FAIL" if problems else "CAPTURE PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
