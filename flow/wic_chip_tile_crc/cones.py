#!/usr/bin/env python3
"""Changed logic between two syntheses of the chip, as a Tcl script for the ECO.

The start netlist is the one that the routed database was built from, the new one
comes from the patched RTL. Both are flat and keep their registers' names, so a
register, macro, pad or clock gate is the same object in both. An endpoint is an
input pin of such an object; it has changed where the logic cone in front of it,
written out down to the objects that feed it, differs between the two netlists.
"""

import argparse
import hashlib
import re
import subprocess
import sys
from collections import Counter

sys.setrecursionlimit(200000)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[(),;.\[\]:{}]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    """Cells of a flat gate netlist: name -> (master, {pin: net})."""

    def __init__(self, path):
        self.cells = {}
        words = list(tokens(open(path).read()))
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("module", "input", "output", "inout", "wire"):
                while words[position] != ";":
                    position += 1
                position += 1
                continue
            if word == "assign":
                raise SystemExit(f"{path}: assign statements are not expected")
            if word == "endmodule":
                break
            master, name = word, words[position + 1]
            if words[position + 2] != "(":
                raise SystemExit(f"{path}: cannot read the cell at {master} {name}")
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise SystemExit(f"{path}: cannot read a pin of {name}")
                pin = words[position + 1]
                if words[position + 3] == ")":
                    pins[pin] = None
                    position += 4
                elif words[position + 3] == "{":
                    position += 4
                    bits = []
                    while words[position] != "}":
                        if words[position] != ",":
                            bits.append(words[position])
                        position += 1
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                    position += 2
                else:
                    pins[pin] = words[position + 3]
                    position += 5
            position += 2
            self.cells[name] = (master, pins)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# Output pins by master and pin name, as the kit names them
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "pad"}


def is_output(master, pin):
    if master.startswith("RM_IHPSG13"):
        return pin.startswith(("A_DOUT", "B_DOUT"))
    if master == "wic_lane":
        return pin in LANE_OUTPUTS
    if master.startswith("sg13g2_IOPad"):
        return pin == "p2c"
    return pin in OUTPUTS


LANE_OUTPUTS = set()


# Cells that the RTL instantiates by name (clock and reset muxes, clock inverters) and
# that both netlists have; they end a cone like a register
NAMED = set()


def is_boundary(master, name=None):
    """Registers, latches, clock gates, macros, pads and named cells end a cone."""
    return name in NAMED or (master.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dl", "sg13g2_lgcp", "sg13g2_slgcp",
                               "sg13g2_IOPad", "RM_IHPSG13"))
            or master == "wic_lane")


def is_tie(master):
    return master.startswith("sg13g2_tie")


def base_name(name):
    """A register's name without the suffix that synthesis gives its kind."""
    return name.split("$")[0]



def read_functions(path):
    """Output functions of the combinational cells of a Liberty file."""
    functions = {}
    cell = pin = None
    pattern = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\bpin\s*\(\s*"?([\w$]+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"')
    for match in pattern.finditer(open(path).read()):
        if match.group(1):
            cell, pin = match.group(1), None
        elif match.group(2):
            pin = match.group(2)
        elif cell and pin:
            functions.setdefault(cell, {})[pin] = parse_function(match.group(3))
    return functions


def parse_function(text):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() == "+":
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_not()]
        while peek() == "*":
            take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        word = take()
        if word == "(":
            inner = parse_or()
            if take() != ")":
                raise SystemExit(f"cannot read the function {text}")
            return inner
        if word in ("0", "1"):
            return ("const", int(word))
        return ("var", word)

    tree = parse_or()
    if position != len(words):
        raise SystemExit(f"cannot read the function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    results = [evaluate(term, values, mask) for term in tree[1]]
    result = results[0]
    for term in results[1:]:
        if kind == "and":
            result &= term
        elif kind == "or":
            result |= term
        else:
            result ^= term
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} " + " ".join(smt(term, names) for term in tree[1]) + ")"


class Simulation:
    """Random values on every boundary output and port, carried through the cones."""

    WIDTH = 4096

    def __init__(self, netlist, functions, boundary_name):
        self.netlist = netlist
        self.functions = functions
        self.boundary_name = boundary_name
        self.mask = (1 << self.WIDTH) - 1
        self.memo = {}

    def source(self, key):
        return int.from_bytes(hashlib.shake_256(key.encode()).digest(self.WIDTH // 8), "little")

    def value(self, net):
        if net is None:
            return 0
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            result = self.source("port " + net)
        else:
            name, pin = driver
            master, pins = self.netlist.cells[name]
            if is_boundary(master, name):
                result = self.source(f"boundary {self.boundary_name(name)}/{pin}")
            elif is_tie(master):
                result = self.mask if pin == "L_HI" else 0
            else:
                tree = self.functions[master][pin]
                values = {input_pin: self.value(pins[input_pin])
                          for input_pin in pins if not is_output(master, input_pin)}
                result = evaluate(tree, values, self.mask)
        self.memo[net] = result
        return result


class Proof:
    """Definitions of the nets of both netlists for the solver, and the miters."""

    def __init__(self, functions):
        self.functions = functions
        self.lines = []
        self.declared = set()

    def symbol(self, prefix, text):
        return "|" + prefix + text.replace("|", "_").replace("\\", "_") + "|"

    def define(self, netlist, prefix, boundary_name, net):
        symbol = self.symbol(prefix, net)
        if symbol in self.declared:
            return symbol
        self.declared.add(symbol)
        driver = netlist.drivers.get(net)
        if driver is None:
            self.lines.append(f"(declare-const {symbol} Bool)")
            self.lines.append(f"(assert (= {symbol} {self.leaf('port ' + net)}))")
            return symbol
        name, pin = driver
        master, pins = netlist.cells[name]
        if is_boundary(master, name):
            expression = self.leaf(f"boundary {boundary_name(name)}/{pin}")
        elif is_tie(master):
            expression = "true" if pin == "L_HI" else "false"
        else:
            names = {input_pin: self.define(netlist, prefix, boundary_name, pins[input_pin])
                     for input_pin in pins if not is_output(master, input_pin)}
            expression = smt(self.functions[master][pin], names)
        self.lines.append(f"(declare-const {symbol} Bool)")
        self.lines.append(f"(assert (= {symbol} {expression}))")
        return symbol

    def leaf(self, key):
        symbol = self.symbol("leaf ", key)
        if symbol not in self.declared:
            self.declared.add(symbol)
            self.lines.append(f"(declare-const {symbol} Bool)")
        return symbol


class Cones:
    """A signature for each net: the cone in front of it down to boundary pins."""

    def __init__(self, netlist, boundary_name):
        self.netlist = netlist
        self.boundary_name = boundary_name
        self.memo = {}

    def signature(self, net):
        if net is None:
            return ("open",)
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            result = ("port", net)
        else:
            name, pin = driver
            master, pins = self.netlist.cells[name]
            if is_boundary(master, name):
                result = ("boundary", self.boundary_name(name), pin)
            elif is_tie(master):
                result = ("tie", pin)
            else:
                inputs = tuple(self.signature(pins[input_pin])
                               for input_pin in sorted(pins) if not is_output(master, input_pin))
                result = hash((master, inputs))
        self.memo[net] = result
        return result


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$;\"\\{}]", text) or text == "" else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="netlist that the routed database was built from")
    parser.add_argument("new", help="netlist of the patched RTL")
    parser.add_argument("--lane-lef", required=True, help="the lane's LEF, for its output pins")
    parser.add_argument("--out", required=True, help="Tcl script for the ECO")
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--database", required=True,
                        help="netlist of the routed database, whose nets the new cones may take")
    parser.add_argument("--solver", default="z3", help="an SMT-LIB solver that reads its script on stdin")
    args = parser.parse_args()

    lef = open(args.lane_lef).read()
    for pin, direction in re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)", lef):
        if direction.upper() == "OUTPUT":
            LANE_OUTPUTS.add(pin)

    start = Netlist(args.start)
    new = Netlist(args.new)
    for name, (master, _) in new.cells.items():
        if not re.fullmatch(r"_\d+_", name) and start.cells.get(name, ("",))[0] == master:
            NAMED.add(name)

    # Objects by name: registers by their base name, so that a changed kind suffix
    # still pairs them; the database keeps the start netlist's names
    start_by_base = {}
    for name, (master, _) in start.cells.items():
        if is_boundary(master, name):
            start_by_base[base_name(name)] = name
    new_boundary = {name for name, (master, _) in new.cells.items() if is_boundary(master, name)}

    def database_name(name):
        return start_by_base.get(base_name(name), name)

    identity = lambda name: name
    functions = read_functions(args.liberty)
    start_cones = Cones(start, identity)
    new_cones = Cones(new, database_name)
    start_values = Simulation(start, functions, identity)
    new_values = Simulation(new, functions, database_name)

    added = sorted(name for name in new_boundary if base_name(name) not in start_by_base)
    new_bases = {base_name(name) for name in new_boundary}
    removed = sorted(name for base, name in start_by_base.items() if base not in new_bases)
    for name in added:
        if not new.cells[name][0].startswith("sg13g2_df"):
            raise SystemExit(f"new object {name} ({new.cells[name][0]}) is not a flop; the ECO adds flops only")

    # Endpoints whose function differs, or that belong to new flops. The same structure
    # is the same function; different values on the random inputs are a different one;
    # the rest goes to the solver.
    changed = []
    unsure = []
    counts = Counter()
    clock_pins = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK", "clk"}
    for name in sorted(new_boundary):
        master, pins = new.cells[name]
        target = database_name(name)
        start_pins = start.cells[target][1] if target in start.cells else None
        if start_pins is not None and start.cells[target][0] != master:
            raise SystemExit(f"{target} is a {start.cells[target][0]} at the start and a {master} now")
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                continue
            if start_pins is None:
                if pin not in clock_pins:
                    changed.append((target, pin, net))
                continue
            start_net = start_pins.get(pin)
            if new_cones.signature(net) == start_cones.signature(start_net):
                counts["same structure"] += 1
                continue
            if pin in clock_pins:
                raise SystemExit(f"the clock of {target}/{pin} has changed; the ECO keeps the clock tree")
            if new_values.value(net) != start_values.value(start_net):
                counts["differ in simulation"] += 1
                changed.append((target, pin, net))
            else:
                unsure.append((target, pin, net, start_net))

    # Solver: one miter for each endpoint that simulation could not tell apart
    if unsure:
        proof = Proof(functions)
        miters = []
        for target, pin, net, start_net in unsure:
            miters.append((proof.define(start, "s ", identity, start_net),
                           proof.define(new, "n ", database_name, net)))
        script = proof.lines[:]
        for left, right in miters:
            script += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
        run = subprocess.run([args.solver, "-in", "-smt2"], input="\n".join(script) + "\n",
                             capture_output=True, text=True, timeout=3600)
        answers = run.stdout.split()
        if len(answers) != len(miters) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            raise SystemExit(f"the solver gave {len(answers)} answers for {len(miters)} miters: "
                             f"{run.stdout[-500:]} {run.stderr[-500:]}")
        for (target, pin, net, _), answer in zip(unsure, answers):
            if answer == "unsat":
                counts["proved equal"] += 1
            else:
                counts["proved different" if answer == "sat" else "undecided, replaced"] += 1
                changed.append((target, pin, net))

    # Nets of the start that the new cones can take as they are: a new net with the
    # same values as a net that logic drives in the routed database, proved equal by
    # the solver. Wires that the start has already laid then carry the new logic's
    # shared parts.
    # The nets are taken from the routed database's own netlist, whose logic repair has
    # changed in places: an inverter moved across a gate leaves a net of synthesis's name
    # with the other polarity.
    database = Netlist(args.database)
    database_values = Simulation(database, functions, identity)
    by_value = {}
    for net, (name, pin) in sorted(database.drivers.items()):
        master = database.cells[name][0]
        if not is_boundary(master, name) and not is_tie(master) and master in functions:
            by_value.setdefault(database_values.value(net), []).append(net)
    proofs = {}

    def equal_in_start(net):
        for candidate in by_value.get(new_values.value(net), [])[:4]:
            if (net, candidate) not in proofs:
                proof = Proof(functions)
                left = proof.define(database, "s ", identity, candidate)
                right = proof.define(new, "n ", database_name, net)
                script = proof.lines + [f"(assert (not (= {left} {right})))", "(check-sat)"]
                run = subprocess.run([args.solver, "-in", "-smt2"], input="\n".join(script) + "\n",
                                     capture_output=True, text=True, timeout=600)
                proofs[net, candidate] = run.stdout.split() == ["unsat"]
            if proofs[net, candidate]:
                return candidate
        return None

    # New logic: every cell between the changed endpoints and the boundary, or the
    # start's nets that carry the same function
    cells = {}
    reused = {}
    ties = Counter()

    def reference(net):
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        name, pin = driver
        master, pins = new.cells[name]
        if is_boundary(master, name):
            return f"@{database_name(name)}/{pin}"
        if is_tie(master):
            return "@" + ("TIEHI" if pin == "L_HI" else "TIELO")
        if name not in cells and net not in reused:
            same = equal_in_start(net)
            if same is not None:
                reused[net] = same
        if net in reused:
            driver_name = database.drivers[reused[net]][0]
            return f"@NET|{reused[net]}|{driver_name}"
        if name not in cells:
            cells[name] = None
            connections = []
            for cell_pin, cell_net in sorted(pins.items()):
                if is_output(master, cell_pin):
                    connections += [cell_pin, "eco_net_" + cell_net]
                else:
                    connections += [cell_pin, reference(cell_net)]
            cells[name] = (master, connections)
        return "eco_net_" + net

    endpoints = []
    for target, pin, net in changed:
        source = reference(net)
        endpoints.append((target, pin, source))
        if source.startswith("@T"):
            ties[source] += 1

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/wic_chip_tile_crc/cones.py from {args.start} and {args.new}\n\n")
        out.write("set eco_removed_flops " + tcl_list(removed) + "\n\n")
        out.write("set eco_added_flops {\n")
        for name in added:
            out.write("  " + tcl_list([name, new.cells[name][0]]) + "\n")
        out.write("}\n\n")
        out.write("set eco_clock_siblings {\n")
        for name in added:
            clock = new.cells[name][1].get("CLK")
            siblings = sorted(database_name(load) for load, pin in new.loads.get(clock, [])
                              if pin == "CLK" and load not in added and database_name(load) in start.cells)
            if not siblings:
                raise SystemExit(f"new flop {name} shares its clock with no flop of the start")
            out.write(f"  {{{tcl_word(name)} {tcl_list(siblings)}}}\n")
        out.write("}\n\n")
        out.write("set eco_reset_siblings {\n")
        for name in added:
            reset = new.cells[name][1].get("RESET_B")
            siblings = sorted(database_name(load) for load, pin in new.loads.get(reset, [])
                              if pin == "RESET_B" and load not in added and database_name(load) in start.cells)
            out.write(f"  {{{tcl_word(name)} {tcl_list(siblings)}}}\n")
        out.write("}\n\n")
        out.write("set eco_cells {\n")
        for name, (master, connections) in sorted(cells.items()):
            out.write(f"  {{{tcl_word('eco_' + name)} {master} {tcl_list(connections)}}}\n")
        out.write("}\n\n")
        out.write("set eco_endpoints {\n")
        for target, pin, source in endpoints:
            out.write("  " + tcl_list([target, pin, source]) + "\n")
        out.write("}\n")

    masters = Counter(master for master, _ in cells.values())
    with open(args.report, "w") as report:
        report.write(f"flops removed: {len(removed)}\n")
        for name in removed:
            report.write(f"  {name}\n")
        report.write(f"flops added: {len(added)}\n")
        for name in added:
            report.write(f"  {name}\n")
        for kind, count in sorted(counts.items()):
            report.write(f"endpoints of the same function, {kind}: {count}\n" if "equal" in kind or "same" in kind
                         else f"endpoints changed, {kind}: {count}\n")
        report.write(f"endpoints changed: {len(endpoints)}\n")
        for target, pin, source in endpoints:
            report.write(f"  {target}/{pin}\n")
        report.write(f"nets of the start taken by the new cones: {len(set(reused.values()))}\n")
        report.write(f"cells of the new cones: {len(cells)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")
    print(f"cones: {len(removed)} flops removed, {len(added)} added, {len(endpoints)} endpoints changed, "
          f"{len(cells)} cells in the new cones, {len(set(reused.values()))} nets of the start taken")


if __name__ == "__main__":
    main()
