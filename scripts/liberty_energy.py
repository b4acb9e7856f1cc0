#!/usr/bin/env python3
# Internal energies of cells and SRAMs from Liberty: a small group parser and table lookup

import re
from bisect import bisect_left
from pathlib import Path


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)


def strip(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    # Some kit views leave the semicolon off a simple attribute at the end of its line
    text = re.sub(r"^(\s*\w+\s*:\s*[^;{}\n]*?)\s*$", r"\1 ;", text.replace("\\\n", " "), flags=re.M)
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            stack[-1].attributes[token] = " ".join(strip(item) for item in tokens[index + 2:end])
            index = end + 1
            continue
        if following == "(":
            close = tokens.index(")", index + 2)
            args = [strip(item) for item in tokens[index + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        index += 1
    return root


def read_cell(path, name):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not match:
        raise LibertyError(f"no cell {name} in {path}")
    depth = 0
    for end in range(match.end() - 1, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    cells = parse(text[match.start():end + 1]).find("cell", name)
    if not cells:
        raise LibertyError(f"cell {name} in {path} does not parse")
    return cells[0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in re.split(r"[,\s]+", value.strip()) if item]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    share = (point - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


# A rise or fall power table at an input slew and an output load (ns, pF)
def table(group, slew, load):
    rows = [numbers(row) for row in group.attribute("values")]
    first = numbers(group.attribute("index_1", ["0"]))
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    if "index_2" not in group.attributes:
        flat = [value for row in rows for value in row]
        return interpolate(first, flat, slew)
    second = numbers(group.attribute("index_2"))
    along = [interpolate(second, row, load) for row in rows]
    return interpolate(first, along, slew)


# Rise plus fall energy (pJ) of each internal_power group of a pin whose condition matches
def pin_energy(cell, pin, slew=0.1, load=0.02, related=None, when=None):
    pins = cell.find("pin", pin)
    if not pins:
        raise LibertyError(f"{cell.args[0]} has no pin {pin}")
    found = []
    for power in pins[0].find("internal_power"):
        if related is not None and power.attribute("related_pin") != related:
            continue
        condition = power.attribute("when")
        if when is not None and condition != when:
            continue
        energy = 0.0
        for edge in ("rise_power", "fall_power"):
            groups = power.find(edge)
            if groups:
                energy += table(groups[0], slew, load)
        found.append((condition, energy))
    if not found:
        raise LibertyError(f"{cell.args[0]}/{pin}: no internal power for related {related}, when {when}")
    return found


def rise_energy(cell, pin, when):
    pins = cell.find("pin", pin)
    if not pins:
        raise LibertyError(f"{cell.args[0]} has no pin {pin}")
    for power in pins[0].find("internal_power"):
        if power.attribute("when", "").replace(" ", "") == when.replace(" ", ""):
            return table(power.find("rise_power")[0], 0.1, 0.0)
    raise LibertyError(f"{cell.args[0]}/{pin}: no internal power when {when}")


def capacitance(cell, pin):
    pins = cell.find("pin", pin)
    if not pins or "capacitance" not in pins[0].attributes:
        raise LibertyError(f"{cell.args[0]}/{pin} has no capacitance")
    return float(pins[0].attribute("capacitance"))
