#!/usr/bin/env python3
"""Static drop of the two levels added per rail, and DC current density of the supply grids"""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
TOLERANCE_UM = 0.005


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not a finite number")
    return value


# Technology LEF: layer order, minimum widths, current limits and fixed vias
def read_tech_lef(path):
    layers = []
    kinds = {}
    widths = {}
    limits = {}
    vias = {}
    text = path.read_text()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind:
            continue
        kinds[name] = kind.group(1)
        if kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append(name)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            widths[name] = float(width.group(1))
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        if limit:
            limits[name] = float(limit.group(1))
        elif re.search(r"DCCURRENTDENSITY", body):
            raise Unreadable(f"{path}: layer {name} has a current limit other than a single average")
    # The kit writes the keyword as Via
    for match in re.finditer(r"^\s*(?:VIA|Via)\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        shapes = defaultdict(list)
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                shapes[layer].append([float(word) for word in words[1:5]])
        vias[name] = via_from_shapes(name, shapes, kinds, 1.0)
    routing = [layer for layer in layers if kinds[layer] == "ROUTING"]
    if not routing or not limits:
        raise Unreadable(f"{path}: no routing layers or no current limits")
    return layers, kinds, widths, limits, vias


def via_from_shapes(name, shapes, kinds, scale):
    cuts = [layer for layer in shapes if kinds.get(layer) == "CUT"]
    metals = [layer for layer in shapes if kinds.get(layer) == "ROUTING"]
    if len(cuts) != 1 or len(metals) != 2:
        raise Unreadable(f"via {name}: {len(cuts)} cut layers and {len(metals)} metal layers")
    boxes = [box for layer in metals for box in shapes[layer]]
    return {
        "cut": cuts[0],
        "metals": set(metals),
        "cuts": len(shapes[cuts[0]]),
        "box": [min(box[0] for box in boxes) * scale, min(box[1] for box in boxes) * scale,
                max(box[2] for box in boxes) * scale, max(box[3] for box in boxes) * scale],
    }


# DEF: the supply nets' wires and vias, and the instances of a block
def def_sections(path):
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.M | re.S)
        return found.group(1) if found else ""

    return int(units.group(1)), section("VIAS"), section("SPECIALNETS"), section("COMPONENTS")


def read_def_vias(body, units, kinds, path):
    vias = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: via definition '{' '.join(words[:4])}'")
        name = words[1]
        fields = defaultdict(list)
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key].append([])
            else:
                fields[key][-1].append(word)
        if "VIARULE" in fields:
            for unsupported in ("PATTERN", "OFFSET", "ORIGIN"):
                if unsupported in fields and fields[unsupported][0] not in (["0", "0"], ["0", "0", "0", "0"]):
                    raise Unreadable(f"{path}: via {name} has {unsupported}, which this script does not read")
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"][0])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"][0])
            bottom, cut, top = fields["LAYERS"][0]
            # DEF leaves ROWCOL out for a single cut
            rows, columns = (int(value) for value in fields["ROWCOL"][0]) if fields.get("ROWCOL") else (1, 1)
            enclosure = [int(value) for value in fields["ENCLOSURE"][0]]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            reach_x = half_x + max(enclosure[0], enclosure[2])
            reach_y = half_y + max(enclosure[1], enclosure[3])
            vias[name] = {"cut": cut, "metals": {bottom, top}, "cuts": rows * columns,
                          "box": [-reach_x / units, -reach_y / units, reach_x / units, reach_y / units]}
        elif "RECT" in fields:
            shapes = defaultdict(list)
            for rect in fields["RECT"]:
                values = [word for word in rect if word not in ("(", ")")]
                shapes[values[0]].append([float(value) for value in values[1:5]])
            vias[name] = via_from_shapes(name, shapes, kinds, 1.0 / units)
        else:
            raise Unreadable(f"{path}: via {name} has neither VIARULE nor RECT")
    return vias


def read_supply_net(body, net_name, units, vias, path):
    """Wires as (layer, box in um) and vias as (via, x, y in um) of one special net."""
    wires = []
    placed_vias = []
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] != net_name:
            continue
        index = 2
        # Connections, then the net's properties and wiring
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            index = close + 1
        layer = width = None
        points = []

        def flush():
            for start, end in zip(points, points[1:]):
                half = width / 2
                wires.append((layer, [min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                      max(start[0], end[0]) + half, max(start[1], end[1]) + half]))

        while index < len(words):
            word = words[index]
            if word == "+":
                keyword = words[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER"):
                    flush()
                    layer, width, points = words[index + 2], int(words[index + 3]) / units, []
                    index += 4
                elif keyword in ("SHAPE", "MASK", "STYLE", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                                 "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
                    index += 3
                elif keyword == "RECT":
                    values = words[index + 3:index + 9]
                    if values[0] != "(" or values[3] != ")" or words[index + 9] != "(" or words[index + 12] != ")":
                        raise Unreadable(f"{path}: net {net_name}: RECT '{' '.join(words[index:index + 13])}'")
                    box = [int(words[index + 4]), int(words[index + 5]), int(words[index + 10]), int(words[index + 11])]
                    wires.append((words[index + 2], [value / units for value in box]))
                    index += 13
                else:
                    raise Unreadable(f"{path}: net {net_name}: '+ {keyword}' is not read by this script")
            elif word == "NEW":
                flush()
                layer, width, points = words[index + 1], int(words[index + 2]) / units, []
                index += 3
            elif word == "(":
                if layer is None or words[index + 3] != ")":
                    raise Unreadable(f"{path}: net {net_name}: point '{' '.join(words[index:index + 4])}'")
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else None
                if (x == "*" or y == "*") and last is None:
                    raise Unreadable(f"{path}: net {net_name}: '*' without a point before it")
                point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                points.append(point)
                index += 4
            elif word in vias:
                if not points:
                    raise Unreadable(f"{path}: net {net_name}: via {word} without a point")
                placed_vias.append((word, *points[-1]))
                index += 1
            else:
                raise Unreadable(f"{path}: net {net_name}: '{word}' is not read by this script")
        flush()
        return wires, placed_vias
    raise Unreadable(f"{path}: no special net {net_name}")


def block_instances(body, master):
    names = set()
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-" and words[2] == master:
            names.add(words[1].replace("\\", ""))
    return names


# Sign-off ir output
def read_voltages(path):
    if not path.is_file():
        raise Unreadable(f"no {path}")
    rows = []
    with path.open(newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise Unreadable(f"{path}: header {header}")
        for number_of_line, row in enumerate(reader, start=2):
            where = f"{path}:{number_of_line}"
            if len(row) != len(VOLTAGE_HEADER) or not row[0] or not row[1] or not row[2]:
                raise Unreadable(f"{where}: {row}")
            rows.append((row[0].replace("\\", ""), row[1], row[2], number(row[3], where), number(row[4], where),
                         number(row[5], where)))
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows


def read_currents(path, layers):
    if not path.is_file():
        raise Unreadable(f"no {path}")
    rows = []
    with path.open(newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            raise Unreadable(f"{path}: header {header}")
        for number_of_line, row in enumerate(reader, start=2):
            where = f"{path}:{number_of_line}"
            if len(row) != len(CURRENT_HEADER) or row[0] not in layers or row[3] not in layers:
                raise Unreadable(f"{where}: {row}")
            rows.append((row[0], number(row[1], where), number(row[2], where),
                         row[3], number(row[4], where), number(row[5], where), number(row[6], where)))
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows


def supply_volts(log):
    if not log.is_file():
        raise Unreadable(f"no {log}")
    found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", log.read_text(), re.M)
    if not found:
        raise Unreadable(f"{log}: no supply voltage")
    return number(found.group(1), str(log))


def load_run(run, rails, what):
    """The run's report and rails, after checking that its ir check ran on the current layout."""
    report_path = run / "report.json"
    if not (run / "ir").is_dir():
        raise Unreadable(f"no {what} ir output ({run / 'ir'})")
    if not report_path.is_file():
        raise Unreadable(f"no {report_path}")
    report = json.loads(report_path.read_text())
    ir = report.get("checks", {}).get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{report_path}: the ir check did not run ({ir.get('status') if ir else 'absent'})")
    for name, digest in report.get("inputs", {}).items():
        if not name.endswith((".def", ".odb")) or not Path(name).is_file():
            continue
        if hashlib.sha256(Path(name).read_bytes()).hexdigest() != digest:
            raise Unreadable(f"{report_path}: {name} has changed since the run, so its ir output is stale")
    drops = {}
    for item in ir.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        mv = re.search(r"([\d.]+) mV", item.get("text", ""))
        if found and mv:
            drops[found.group(1)] = float(mv.group(1))
    for rail in rails:
        if rail not in drops:
            raise Unreadable(f"{report_path}: no drop/{rail} item in the ir check")
    return report, drops


def worst_drop(rows, rail_volts, ground):
    if ground:
        return max(rows, key=lambda row: row[5])
    return min(rows, key=lambda row: row[5])


def drop_of(row, rail_volts, ground):
    return row[5] if ground else rail_volts - row[5]


# Current density
def bucket_keys(box):
    for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
        for row in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
            yield column, row


def inside(box, x, y):
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


def density_check(level, net, rows, wires, placed_vias, via_kinds, tech):
    layers, kinds, widths, limits, _ = tech
    routing = [layer for layer in layers if kinds[layer] == "ROUTING"]
    cut_between = {}
    for index, layer in enumerate(layers):
        if kinds[layer] == "CUT" and 0 < index < len(layers) - 1:
            cut_between[frozenset((layers[index - 1], layers[index + 1]))] = layer

    wire_index = defaultdict(list)
    for layer, box in wires:
        for key in bucket_keys(box):
            wire_index[layer, key].append(box)
    via_index = defaultdict(list)
    for name, x, y in placed_vias:
        via = via_kinds[name]
        box = [x + via["box"][0], y + via["box"][1], x + via["box"][2], y + via["box"][3]]
        for key in bucket_keys(box):
            via_index[frozenset(via["metals"]), key].append((box, via["cuts"]))

    worst = {}
    counts = defaultdict(lambda: [0, 0])
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        milliamps = abs(amperes) * 1000.0
        key = (int(x0 // BUCKET_UM), int(y0 // BUCKET_UM))
        if layer0 == layer1:
            layer = layer0
            horizontal = abs(y0 - y1) <= TOLERANCE_UM
            vertical = abs(x0 - x1) <= TOLERANCE_UM
            best = None
            for box in wire_index.get((layer, key), []):
                if inside(box, x0, y0) and inside(box, x1, y1):
                    across = box[3] - box[1] if horizontal and not vertical else \
                             box[2] - box[0] if vertical and not horizontal else min(box[2] - box[0], box[3] - box[1])
                    best = across if best is None else max(best, across)
            on_grid = best is not None
            size = best if on_grid else widths[layer]
            if layer not in limits:
                raise Unreadable(f"{level} {net}: layer {layer} has no current limit in the LEF")
            ratio = milliamps / size / limits[layer]
            unit = f"{milliamps / size:.4f} mA/um over {size:.3f} um"
        else:
            pair = frozenset((layer0, layer1))
            if pair not in cut_between:
                raise Unreadable(f"{level} {net}: {layer0} and {layer1} are not adjacent metal layers")
            layer = cut_between[pair]
            cuts = None
            for box, count in via_index.get((pair, key), []) + via_index.get(
                    (pair, (int(x1 // BUCKET_UM), int(y1 // BUCKET_UM))), []):
                if inside(box, x0, y0) or inside(box, x1, y1):
                    cuts = count if cuts is None else max(cuts, count)
            on_grid = cuts is not None
            size = cuts if on_grid else 1
            if layer not in limits:
                raise Unreadable(f"{level} {net}: cut layer {layer} has no current limit in the LEF")
            ratio = milliamps / size / limits[layer]
            unit = f"{milliamps / size:.4f} mA per cut over {size} cuts"
        counts[layer][0 if on_grid else 1] += 1
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, unit, x0, y0, on_grid)
    return worst, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane-run", type=Path, required=True, help="sign-off output of the lane's run")
    parser.add_argument("--chip-run", type=Path, required=True, help="sign-off output of the chip's run")
    parser.add_argument("--lane-cell", default="wic_lane")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--grounds", nargs="+", default=["VSS"])
    parser.add_argument("--total-pct", type=float, required=True, help="drop limit of both levels per rail")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--summary", type=Path, required=True)
    arguments = parser.parse_args()

    failures = []
    lines = []

    def say(text):
        print(f"ir-em: {text}")
        lines.append(text)

    try:
        tech = read_tech_lef(arguments.tech_lef)
    except (OSError, Unreadable) as error:
        print(f"ir-em: FAIL {error}")
        return 1

    levels = {}
    for what, run in (("lane", arguments.lane_run), ("chip", arguments.chip_run)):
        try:
            report, drops = load_run(run, arguments.rails, what)
            supply = supply_volts(run / "ir" / f"{arguments.rails[0]}.log")
            units, via_body, net_body, component_body = def_sections(run / "layout" / "final.def")
            via_kinds = dict(tech[4])
            via_kinds.update(read_def_vias(via_body, units, tech[1], run / "layout" / "final.def"))
            rails = {}
            for rail in arguments.rails:
                ground = rail in arguments.grounds
                voltages = read_voltages(run / "ir" / f"{rail}.voltage.csv")
                worst = worst_drop(voltages, supply, ground)
                own_mv = drop_of(worst, supply, ground) * 1000
                # The parser must find the drop that the sign-off reports
                # report.json gives each rail's drop to 0.01 mV
                if abs(own_mv - drops[rail]) > 0.0051:
                    raise Unreadable(f"{what} {rail}: worst drop {own_mv:.4f} mV in the csv, "
                                     f"{drops[rail]} mV in report.json")
                currents = read_currents(run / "ir" / f"{rail}.current.csv", tech[0])
                wires, placed_vias = read_supply_net(net_body, rail, units, via_kinds, run / "layout" / "final.def")
                rails[rail] = {"voltages": voltages, "worst": worst, "own_mv": own_mv,
                               "density": density_check(what, rail, currents, wires, placed_vias, via_kinds, tech)}
            # So must the largest rail's
            figure = report.get("figures", {}).get("ir_drop_pct")
            largest = max(rail["own_mv"] for rail in rails.values()) / supply / 10
            if figure is None or abs(figure - largest) > 0.0002:
                raise Unreadable(f"{what}: largest drop {largest:.5f} % in the csv, ir_drop_pct {figure} in report.json")
            levels[what] = {"supply": supply, "rails": rails, "components": component_body,
                            "figure": figure}
            say(f"{what}: {run}, ir_drop_pct {levels[what]['figure']}, supply {supply:g} V")
        except (OSError, Unreadable, KeyError, ValueError, IndexError, TypeError, AttributeError) as error:
            failures.append(str(error))
            say(f"FAIL {error}")

    # Drops of the two levels added, per rail
    if "lane" in levels:
        supply = levels["lane"]["supply"]
        for rail in arguments.rails:
            lane = levels["lane"]["rails"][rail]
            say(f"{rail}: lane's own worst drop {lane['own_mv']:.3f} mV ({lane['own_mv'] / supply / 10:.4f} %) "
                f"at {lane['worst'][0]}")
    if "chip" not in levels:
        say("FAIL the drops cannot be added without the chip's ir output")
    elif "lane" in levels:
        lanes = block_instances(levels["chip"]["components"], arguments.lane_cell)
        if not lanes:
            failures.append(f"no {arguments.lane_cell} instance in the chip's layout")
            say(f"FAIL no {arguments.lane_cell} instance in the chip's layout")
        supply = levels["chip"]["supply"]
        for rail in arguments.rails:
            ground = rail in arguments.grounds
            at_pins = [row for row in levels["chip"]["rails"][rail]["voltages"] if row[0] in lanes and row[1] == rail]
            missing = lanes - {row[0] for row in at_pins}
            if not at_pins or missing:
                failures.append(f"{rail}: no chip voltage at the supply pins of {sorted(missing) or 'any lane'}")
                say(f"FAIL {rail}: no chip voltage at the supply pins of {sorted(missing) or 'any lane'}")
                continue
            top = worst_drop(at_pins, supply, ground)
            top_mv = drop_of(top, supply, ground) * 1000
            lane_mv = levels["lane"]["rails"][rail]["own_mv"]
            total_pct = (top_mv + lane_mv) / supply / 10
            verdict = "PASS" if total_pct <= arguments.total_pct else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{rail}: {total_pct:.4f} % over both levels")
            say(f"{rail}: top {top_mv:.3f} mV at {top[0]} plus lane {lane_mv:.3f} mV = {total_pct:.4f} % "
                f"(at most {arguments.total_pct:g} %) {verdict}")

    # Current density of the supply grids against the LEF limits (mA per um of width, mA per cut)
    for what, level in levels.items():
        combined = {}
        outside = defaultdict(int)
        inside_grid = defaultdict(int)
        for rail, data in level["rails"].items():
            worst, counts = data["density"]
            for layer, (ratio, unit, x, y, on_grid) in worst.items():
                if layer not in combined or ratio > combined[layer][0]:
                    combined[layer] = (ratio, unit, x, y, on_grid, rail)
            for layer, (grid_count, other_count) in counts.items():
                inside_grid[layer] += grid_count
                outside[layer] += other_count
        for layer in [layer for layer in tech[0] if layer in combined]:
            ratio, unit, x, y, on_grid, rail = combined[layer]
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{what} {layer}: current at {ratio:.3f} of the limit")
            where = "grid" if on_grid else "off the grid, at minimum width or one cut"
            say(f"{what} {layer:9s}: worst {ratio:.5f} of the limit, {unit}, {rail} at ({x:.3f}, {y:.3f}) "
                f"{where}; {inside_grid[layer]} on the grid, {outside[layer]} off it {verdict}")

    verdict = "FAIL" if failures else "PASS"
    say(f"{verdict}" + (f": {'; '.join(failures)}" if failures else ""))
    arguments.summary.parent.mkdir(parents=True, exist_ok=True)
    arguments.summary.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
