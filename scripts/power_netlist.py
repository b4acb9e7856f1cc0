#!/usr/bin/env python3
# Flops, clock gates and clock roots of routed netlists, for the power measurements

import re
from pathlib import Path


class NetlistError(Exception):
    pass


# Liberty: pin directions, output functions and which cells are flops, latches or clock gates

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;")
FLOP_GROUP = re.compile(r"^\s*ff\s*\(")
LATCH_GROUP = re.compile(r"^\s*latch\s*\(")
GATING = re.compile(r"^\s*clock_gating_integrated_cell\s*:")


class Library:
    def __init__(self, paths):
        self.directions = {}
        self.functions = {}
        self.flops = set()
        self.latches = set()
        self.gates = set()
        for path in paths:
            self.read(Path(path))
        if not self.directions:
            raise NetlistError("no cells in the Liberty files " + " ".join(str(path) for path in paths))

    def read(self, path):
        if not path.is_file():
            raise NetlistError(f"no Liberty file {path}")
        cell = None
        pin = None
        for line in path.open():
            match = CELL.match(line)
            if match:
                cell = match.group(1)
                pin = None
                self.directions.setdefault(cell, {})
                continue
            if cell is None:
                continue
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            match = DIRECTION.match(line)
            if match and pin is not None:
                self.directions[cell][pin] = match.group(1)
                continue
            match = FUNCTION.match(line)
            if match and pin is not None:
                self.functions[(cell, pin)] = match.group(1).replace(" ", "")
                continue
            if FLOP_GROUP.match(line):
                self.flops.add(cell)
            elif LATCH_GROUP.match(line):
                self.latches.add(cell)
            elif GATING.match(line):
                self.gates.add(cell)


# Structural Verilog as written by the layout tools: flat modules of cells and blocks

MODULE = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        for direction, width, names in DECLARATION.findall(body):
            for port in names.split(","):
                port = plain(port)
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{port}[{bit}]"] = direction
                else:
                    self.ports[port] = direction
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins)}
            self.instances[plain(name)] = (cell, connections)


class Design:
    def __init__(self, netlists, library):
        self.library = library
        self.modules = {}
        for path in netlists:
            path = Path(path)
            if not path.is_file():
                raise NetlistError(f"no netlist {path}")
            for name, _, body in MODULE.findall(path.read_text()):
                self.modules[name] = Module(name, body)
        for module in self.modules.values():
            for instance, (cell, connections) in module.instances.items():
                for pin, net in connections.items():
                    if self.direction(cell, pin) == "output" and net:
                        module.drivers[net] = (instance, pin)

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        return self.library.directions.get(cell, {}).get(pin)

    def module(self, name):
        if name not in self.modules:
            raise NetlistError(f"no module {name} in the netlists")
        return self.modules[name]

    # Clock of a pin: back through buffers, inverters, clock gates, functional mux inputs and
    # block ports to a top port. Returns the port, whether the edge is inverted and the gates
    # passed, innermost first.
    def clock_root(self, path, net):
        inverted = False
        gates = []
        for _ in range(200):
            module, prefix = path[-1]
            if net in module.ports and module.ports[net] == "input":
                if len(path) == 1:
                    return net, inverted, gates
                parent, parent_prefix = path[-2]
                instance = prefix[len(parent_prefix):].rstrip(".")
                net = parent.instances[instance][1].get(net)
                if not net:
                    raise NetlistError(f"{prefix}{net}: block port without a net")
                path = path[:-1]
                continue
            if net not in module.drivers:
                raise NetlistError(f"{prefix}{net}: the clock net has no driver")
            instance, pin = module.drivers[net]
            cell, connections = module.instances[instance]
            if cell in self.modules:
                raise NetlistError(f"{prefix}{net}: clock from an output of block {prefix}{instance}")
            if cell in self.library.gates:
                gates.append(prefix + instance)
                net = connections.get("CLK")
                continue
            function = self.library.functions.get((cell, pin), "")
            single = re.fullmatch(r"\(?(!?)\(?(\w+)\)?\)?", function)
            if single and single.group(2) in connections:
                inverted ^= bool(single.group(1))
                net = connections[single.group(2)]
                continue
            # Clock muxes pass their A0 input in functional mode (select low)
            if re.fullmatch(r"\(!S\*A0\)\+\(S\*A1\)", function):
                net = connections["A0"]
                continue
            raise NetlistError(f"{prefix}{net}: clock through {cell} {prefix}{instance} ({function or 'no function'})")
        raise NetlistError(f"{prefix}{net}: clock path longer than 200 cells")

    # Every flop below a top module, with its cell, clock root, edge and gate
    def flops(self, top):
        found = []
        latches = 0
        pending = [[(self.module(top), "")]]
        while pending:
            path = pending.pop()
            module, prefix = path[-1]
            for instance, (cell, connections) in module.instances.items():
                if cell in self.modules:
                    pending.append(path + [(self.modules[cell], f"{prefix}{instance}.")])
                    continue
                if cell in self.library.latches:
                    latches += 1
                    continue
                if cell not in self.library.flops:
                    continue
                clock_pin = next((pin for pin in ("CLK", "CLK_N", "GATE") if pin in connections), None)
                if clock_pin is None:
                    raise NetlistError(f"{prefix}{instance}: flop {cell} without a clock pin")
                root, inverted, gates = self.clock_root(path, connections[clock_pin])
                found.append({"name": prefix + instance, "cell": cell, "root": root,
                              "edge": "fall" if inverted else "rise", "gates": gates})
        return found, latches

    # Instances of cells or blocks whose name matches, at any depth
    def cells(self, top, pattern):
        found = []
        pending = [(self.module(top), "")]
        while pending:
            module, prefix = pending.pop()
            for instance, (cell, _) in module.instances.items():
                if re.match(pattern, cell):
                    found.append((prefix + instance, cell))
                if cell in self.modules:
                    pending.append((self.modules[cell], f"{prefix}{instance}."))
        return sorted(found)


# A flop's instance name as its RTL register: unit, variable and bit ("u_pack.payload[95]$_DFF_PN0_")
FLOP_NAME = re.compile(r"^(.*?)(\$_.*)?$")


def register_of(name):
    base = FLOP_NAME.match(name).group(1)
    unit, _, variable = base.rpartition(".")
    return unit, variable


# The cell that drives each flop's clock pin, with its own clock root: the leaf nets
def leaf_drivers(design, top):
    drivers = {}
    pending = [(design.module(top), "")]
    while pending:
        module, prefix = pending.pop()
        for instance, (cell, connections) in module.instances.items():
            if cell in design.modules:
                pending.append((design.modules[cell], f"{prefix}{instance}."))
                continue
            if cell not in design.library.flops:
                continue
            net = connections.get("CLK")
            if net in module.drivers:
                drivers[prefix + instance] = prefix + module.drivers[net][0]
            else:
                drivers[prefix + instance] = None
    return drivers
