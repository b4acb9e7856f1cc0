#!/usr/bin/env python3
"""Link reset race sweep on a release's routed chip: runs the race bench and judges the stream."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from itertools import product

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+\\(\S+)\s*\(")
PORT_Q = re.compile(r"\.Q\(\\(\S+)\s*\)")
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?\$")

OK_CLASSES = {"once", "restarted"}
SYNC_WORD = 0xA5C3


def fail(message):
    print(f"race: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Netlist: synchroniser first stages and the lnk_clear register

def netlist_flops(path):
    flops = {}
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            if CELL.match(line):
                statement = line
            elif statement:
                statement += line
            if statement and ");" in line:
                found = CELL.match(statement)
                port = PORT_Q.search(statement)
                if found and port:
                    flops[found.group(2)] = (found.group(1), port.group(1))
                statement = ""
    return flops


def write_stages(netlist, out):
    flops = netlist_flops(netlist)
    stages = sorted(name for name in flops if FIRST_STAGE.search(name))
    clear = [name for name in flops if name.startswith("u_core.u_cfg.lnk_clear$")]
    if not stages:
        fail(f"no synchroniser first stages (*.stage1) in {netlist}")
    if len(clear) != 1:
        fail(f"{len(clear)} flops of u_core.u_cfg.lnk_clear in {netlist}")
    lines = ["// Written by scripts/race_sweep.py from " + os.path.basename(netlist), ""]
    lines.append(f"wire lnk_clear_probe = dut.\\{flops[clear[0]][1]} ;")
    lines.append("")
    for name in stages:
        instance = f"dut.\\{name} "
        net = f"dut.\\{flops[name][1]} "
        lines += [
            f"always @({instance}.int_fwire_IQ) begin",
            f"  if (stages_armed && $isunknown({instance}.int_fwire_IQ)) begin",
            f"    $display(\"race STAGE %0d %0d {name}\", longint'($realtime * 1000.0), resolve);",
            f"    if (resolve != 0) force {net}= 1'b1; else force {net}= 1'b0;",
            "    do begin",
            f"      wait (!$isunknown({instance}.int_fwire_IQ));",
            "      #(2.0);",
            f"    end while ($isunknown({instance}.int_fwire_IQ));",
            f"    release {net};",
            "  end",
            "end",
            "",
        ]
    with open(out, "w") as file:
        file.write("\n".join(lines))
    return stages


# Log of a run

def read_log(path):
    run = {"samples": [], "marks": [], "events": {}, "arrive": {}, "release": {}, "stages": [],
           "end": None, "pass": False, "fail_lines": [], "start": None, "calibrate": []}
    with open(path, errors="replace") as log:
        for line in log:
            words = line.split()
            if line.startswith("BENCH PASS"):
                run["pass"] = True
            elif line.startswith("BENCH FAIL"):
                run["fail_lines"].append(line.strip())
            if len(words) < 2 or words[0] != "race":
                continue
            kind = words[1]
            if kind == "S":
                numbers = [int(word) for i, word in enumerate(words[2:]) if i not in (2, 3)]
                valid, data = words[4], words[5]
                run["samples"].append({"index": numbers[0], "t": numbers[1], "valid": valid, "data": data,
                                       "margins": numbers[2:]})
            elif kind == "START":
                run["start"] = {words[i]: words[i + 1] for i in range(2, len(words) - 1, 2)}
            elif kind == "EVENT":
                number = int(words[2])
                run["events"][number] = {"t": int(words[3]), "offset": int(words[5]), "last": int(words[7]),
                                         "last_t": int(words[9])}
                run["marks"].append((int(words[3]), "event", number))
            elif kind == "ARRIVE":
                run["arrive"][int(words[2])] = {"edge": int(words[4]), "change": int(words[6]),
                                                "planned": int(words[8])}
            elif kind == "RELEASE":
                run["release"][int(words[2])] = int(words[3])
                run["marks"].append((int(words[3]), "release", int(words[2])))
            elif kind == "RESET":
                run["marks"].append((int(words[2]), "reset", None))
            elif kind == "POISONED":
                run["marks"].append((int(words[2]), "poisoned", None))
            elif kind == "REFERENCE":
                run["marks"].append((int(words[3]), "reference_" + words[2], None))
            elif kind == "STAGE":
                run["stages"].append({"t": int(words[2]), "resolve": int(words[3]), "name": words[4]})
            elif kind == "CALIBRATE":
                run["calibrate"].append(line.strip())
            elif kind == "END":
                run["end"] = int(words[2])
    return run


def read_violations(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as report:
        for line in report:
            fields = line.split("\t")
            if len(fields) < 4 or not fields[0].isdigit():
                continue
            rows.append({"t": int(fields[0]), "instance": fields[1].split(".dut.", 1)[-1], "check": fields[3]})
    return rows


# Stream

def crc_nibbles(nibbles):
    crc = 0xFFFFFFFF
    for nibble in nibbles:
        for bit in range(3, -1, -1):
            top = ((crc >> 31) & 1) ^ ((nibble >> bit) & 1)
            crc = (crc << 1) & 0xFFFFFFFF
            if top:
                crc ^= 0x04C11DB7
    return crc


def words_of(nibbles):
    return [int("".join(f"{n:x}" for n in nibbles[i:i + 8]), 16) for i in range(0, len(nibbles) - 7, 8)]


def tile_length(nibbles):
    if len(nibbles) < 16:
        return None
    word1 = words_of(nibbles[:16])[1]
    count = (word1 >> 8) & 0xFF
    if count < 1 or count > 248:
        return -1
    return 8 * (2 + (count + 3) // 4 + ((word1 >> 17) & 1))


def identity(nibbles):
    word0, word1 = words_of(nibbles[:16])
    return ((word0 >> 8) & 0xFF, word0 & 0xFF, (word1 >> 24) & 0xFF)


def whole(nibbles, reference):
    """Whether a received tile is whole: its checks hold and it codes as the reference tile."""
    words = words_of(nibbles)
    word0, word1 = words[0], words[1]
    if word0 >> 16 != SYNC_WORD:
        return False
    check = 0
    for value in (word0 >> 24, word0 >> 16, word0 >> 8, word0, word1 >> 24, word1 >> 16, word1 >> 8):
        check ^= value & 0xFF
    if word1 & 0xFF != check:
        return False
    if (word1 >> 17) & 1 and crc_nibbles(nibbles[:-8]) != words[-1]:
        return False
    key = (word0 & 0xFF, (word1 >> 24) & 0xFF)
    if reference is None:
        return True
    if key not in reference:
        return False
    expected = reference[key]
    payload_end = len(words) - ((word1 >> 17) & 1)
    return (word1 & ~0xFF) == (expected[1] & ~0xFF) and words[2:payload_end] == expected[2:payload_end] \
        and len(words) == len(expected)


def choices(sample, setup, hold):
    """Values the formatter can take at a sample: (valid, nibble) pairs, X kept as None."""
    margins = sample["margins"]
    pins = []
    values = [sample["valid"]] + list(format_bits(sample["data"]))
    for pin in range(5):
        since, until = margins[2 * pin], margins[2 * pin + 1]
        value = values[pin]
        if since < setup or until < hold:
            pins.append(["0", "1"])
        else:
            pins.append([value])
    result = []
    for combo in product(*pins):
        valid = combo[0]
        if valid == "0":
            result.append((0, None))
        elif valid == "1":
            bits = combo[1:]
            result.append((1, None if any(bit not in "01" for bit in bits) else int("".join(bits), 2)))
        else:
            result.append(("x", None))
    return list(dict.fromkeys(result))


def format_bits(data):
    if all(c in "0123456789abcdef" for c in data):
        return f"{int(data, 16):04b}"
    return "xxxx"


def successor(tile, columns, strips):
    frame, strip, column = tile
    if column + 1 < columns:
        return (frame, strip, column + 1)
    if strip + 1 < strips:
        return (frame, strip + 1, 0)
    return ((frame + 1) % 256, 0, 0)


def judge_run(run, setup, hold):
    """Outcome of each step of a run, and the problems found outside the steps."""
    start = run["start"] or {}
    columns = int(start.get("width", 3)) + 1
    strips = int(start.get("lines", 32)) // 16
    items = [(s["t"], 0, "sample", s) for s in run["samples"]]
    items += [(t, 1, kind, number) for t, kind, number in run["marks"]]
    items.sort(key=lambda item: (item[0], item[1]))

    problems = []
    reference = {}
    in_reference = False
    live = False
    unknown_after_step = False
    partial = []
    outcomes = {}
    current = None
    window = []
    prefix = None

    def complete(nibbles, where):
        if reference and not whole(nibbles, reference):
            problems.append(f"a tile that is not whole at {where} ps")

    def feed(state, value):
        state = state + [value]
        length = tile_length(state)
        if length is not None and length < 0:
            return state, "bad"
        if length and len(state) == length:
            return [], state
        return state, None

    for t, _, kind, payload in items:
        if kind == "reference_start":
            in_reference = True
        elif kind == "reference_end":
            in_reference = False
        elif kind in ("reset", "poisoned"):
            partial = []
            live = kind == "reset"
            unknown_after_step = False
            for outcome in outcomes.values():
                if outcome.get("next") is None:
                    outcome["next"] = "bad"
        elif kind == "event":
            current = payload
            window = []
            prefix = list(partial)
        elif kind == "release" and current == payload:
            outcomes[payload] = {"prefix": prefix, "window": window, "after": []}
            partial = []
            current = None
        elif kind == "release":
            partial = []
        elif kind == "sample":
            if not live:
                continue
            if current is not None:
                window.append(payload)
                continue
            options = choices(payload, setup, hold)
            if len(options) > 1:
                problems.append(f"the formatter's setup or hold is not met at {t} ps outside a step")
                continue
            valid, nibble = options[0]
            if valid == 0:
                continue
            if valid == "x" or nibble is None:
                pending = [outcome for outcome in outcomes.values() if outcome.get("next") is None]
                for outcome in pending:
                    outcome["next"] = "bad"
                    unknown_after_step = True
                if not pending and not unknown_after_step:
                    problems.append(f"unknown stream at {t} ps outside a step")
                partial = []
                continue
            for number, outcome in outcomes.items():
                if outcome.get("next") is None:
                    outcome["after"].append(nibble)
                    if len(outcome["after"]) == 16:
                        outcome["next"] = identity(outcome["after"]) if tile_length(outcome["after"]) else "bad"
            partial, done = feed(partial, nibble)
            if done == "bad":
                problems.append(f"a tile header out of range at {t} ps")
                partial = []
            elif done:
                if in_reference:
                    words = words_of(done)
                    if whole(done, None):
                        reference[(words[0] & 0xFF, (words[1] >> 24) & 0xFF)] = words
                    else:
                        problems.append(f"a reference tile fails its checks at {t} ps")
                else:
                    complete(done, t)

    results = {}
    for number, outcome in outcomes.items():
        results[number] = judge_step(outcome, reference, setup, hold, columns, strips)
    return results, problems, reference


def judge_step(outcome, reference, setup, hold, columns, strips):
    prefix = outcome["prefix"]
    if len(prefix) < 16:
        return {"classes": ["undecided"], "note": "no tile header before the step"}
    tile = identity(prefix)
    following = outcome.get("next")
    per_sample = [choices(sample, setup, hold) for sample in outcome["window"]]
    combos = 1
    for options in per_sample:
        combos *= len(options)
    if combos > 4096:
        return {"classes": ["undecided"], "note": f"{combos} ways to take the samples"}
    classes = set()
    for taken in product(*per_sample):
        state = list(prefix)
        sent = False
        corrupt = False
        unknown = False
        for valid, nibble in taken:
            if valid == 0:
                continue
            if valid == "x" or nibble is None:
                unknown = True
                break
            state.append(nibble)
            length = tile_length(state)
            if length and len(state) == length:
                if identity(state) == tile and not sent:
                    sent = True
                    if not whole(state, reference):
                        corrupt = True
                state = []
        if unknown:
            classes.add("unknown")
            continue
        if corrupt:
            classes.add("corrupt")
            continue
        if following is None:
            classes.add("undecided")
        elif following == "bad":
            classes.add("unknown")
        elif sent and following == tile:
            classes.add("twice")
        elif sent and following == successor(tile, columns, strips):
            classes.add("once")
        elif not sent and following == tile:
            classes.add("restarted")
        elif not sent and following == successor(tile, columns, strips):
            classes.add("lost")
        else:
            classes.add("order")
    ambiguous_samples = sum(1 for options in per_sample if len(options) > 1)
    return {"classes": sorted(classes), "tile": list(tile), "ambiguous": ambiguous_samples}


# Simulation runs

class Runner:
    def __init__(self, args):
        self.args = args
        self.template = args.sim
        self.files = args.files
        self.timing = []

    def run(self, corner, name, offsets, resolve):
        folder = os.path.join(self.args.dir, corner, "runs")
        os.makedirs(folder, exist_ok=True)
        events = os.path.join(folder, name + ".events")
        with open(events, "w") as file:
            file.write("".join(f"{offset}\n" for offset in offsets))
        log = os.path.join(folder, name + ".log")
        violations = os.path.join(folder, name + ".violations")
        command = self.template.format(mtm="max" if corner == "slow" else "min",
                                       sdf=os.path.join(self.args.sdf_dir, f"wic_chip_{corner}.sdf"),
                                       violations=violations, include=self.args.dir)
        command += " " + " ".join(self.files)
        command += f" +events={events} +resolve={resolve} " + " ".join(self.args.plusarg)
        began = time.time()
        with open(log, "w") as out:
            status = subprocess.call(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
        wall = time.time() - began
        self.timing.append({"corner": corner, "run": name, "steps": len(offsets), "wall_s": round(wall, 1),
                            "status": status})
        with open(os.path.join(folder, name + ".json"), "w") as file:
            json.dump({"corner": corner, "name": name, "offsets": offsets, "resolve": resolve, "status": status,
                       "wall": round(wall, 1)}, file)
        print(f"race: {corner} {name}: {len(offsets)} steps, resolve {resolve}, exit {status}, {wall:.0f} s",
              flush=True)
        return {"corner": corner, "name": name, "log": log, "violations": violations, "offsets": offsets,
                "resolve": resolve, "status": status, "wall": wall}


def collect(result, setup, hold, counts_command):
    """Steps of one run, keyed by offset"""
    run = read_log(result["log"])
    problems = []
    if result["status"] != 0:
        problems.append(f"exit {result['status']}")
    if not run["pass"]:
        problems.append("no BENCH PASS line: " + "; ".join(run["fail_lines"][:3]))
    if run["end"] != len(result["offsets"]):
        problems.append(f"{run['end']} of {len(result['offsets'])} steps ended")
    if counts_command:
        counts = subprocess.run(counts_command + " " + shlex.quote(result["log"]), shell=True,
                                capture_output=True, text=True)
        if counts.returncode != 0:
            problems.append("annotation counts: " + counts.stderr.strip())
        else:
            values = dict(line.split() for line in counts.stdout.split("\n") if line.strip())
            if int(values.get("missing", 1)) or int(values.get("errors", 1)):
                problems.append(f"annotation: {counts.stdout.strip()}")
    judged, stream_problems, _ = judge_run(run, setup, hold)
    ideal, _, _ = judge_run(run, 0, 0)
    problems += stream_problems
    violations = read_violations(result["violations"])
    steps = {}
    for number, event in run["events"].items():
        release = run["release"].get(number)
        arrive = run["arrive"].get(number)
        if release is None or arrive is None:
            continue
        inside = [row for row in violations if event["t"] <= row["t"] <= release]
        first = sorted({row["instance"] for row in inside if FIRST_STAGE.search(row["instance"])})
        other = sorted({row["instance"] for row in inside if not FIRST_STAGE.search(row["instance"])})
        steps[event["offset"]] = {
            "offset": event["offset"],
            "arrival": arrive["edge"] - event["last_t"],
            "planned_error": arrive["edge"] - arrive["planned"],
            "clear_delay": arrive["change"] - arrive["edge"],
            "classes": judged.get(number, {"classes": ["undecided"]})["classes"],
            "ideal_classes": ideal.get(number, {"classes": ["undecided"]})["classes"],
            "ambiguous": judged.get(number, {}).get("ambiguous", 0),
            "first_stages": first,
            "other_violations": other,
            "resolve": result["resolve"],
            "run": result["name"],
        }
        if abs(steps[event["offset"]]["planned_error"]) > 1:
            problems.append(f"step {event['offset']} ps arrived {arrive['edge'] - arrive['planned']} ps off plan")
    return steps, problems


def merge(first, second):
    """A step run with both resolutions: the failures of either"""
    merged = dict(first)
    merged["classes"] = sorted(set(first["classes"]) | set(second["classes"]))
    merged["ideal_classes"] = sorted(set(first["ideal_classes"]) | set(second["ideal_classes"]))
    merged["first_stages"] = sorted(set(first["first_stages"]) | set(second["first_stages"]))
    merged["other_violations"] = sorted(set(first["other_violations"]) | set(second["other_violations"]))
    merged["both_ways"] = True
    merged["runs"] = [first["run"], second["run"]]
    return merged


def failing(step, key="classes"):
    return any(name not in OK_CLASSES for name in step[key])


# Sweep

def sweep(args):
    stages = write_stages(args.netlist, os.path.join(args.dir, "race_stages.svh"))
    print(f"race: {len(stages)} synchroniser first stages resolved as a step asks", flush=True)
    runner = Runner(args)
    pool = ThreadPoolExecutor(max_workers=args.jobs)
    counts = args.counts
    began = time.time()
    steps = {corner: {} for corner in args.corners}
    problems = {corner: [] for corner in args.corners}

    def launch(jobs):
        futures = [pool.submit(runner.run, *job) for job in jobs]
        return [future.result() for future in futures]

    def absorb(results, into_first):
        for result in results:
            found, trouble = collect(result, args.setup_ps, args.hold_ps, counts)
            corner = result["corner"]
            problems[corner] += [f"{result['name']}: {line}" for line in trouble]
            missing = set(result["offsets"]) - set(found)
            for offset in missing:
                found[offset] = {"offset": offset, "classes": ["undecided"], "ideal_classes": ["undecided"],
                                 "first_stages": [], "other_violations": [], "run": result["name"],
                                 "arrival": None, "ambiguous": 0, "resolve": result["resolve"]}
            for offset, step in found.items():
                if into_first or offset not in steps[corner]:
                    steps[corner][offset] = step
                else:
                    steps[corner][offset] = merge(steps[corner][offset], step)

    # Each corner's steps are dealt to several runs
    def deal(phase, plan, resolve):
        jobs = []
        for corner, part_offsets in plan.items():
            for chunk in range(args.chunks):
                part = part_offsets[chunk::args.chunks]
                if part:
                    jobs.append((corner, f"{phase}{chunk}" if resolve == 0 else f"{phase}r{resolve}", part, resolve))
        return jobs

    def mark(phase, offsets_done):
        for corner in args.corners:
            for offset in offsets_done.get(corner, []):
                steps[corner][offset].setdefault("phase", phase)

    # Where the window lies: coarse steps over a wide range
    locate = {corner: list(range(args.locate_start, args.locate_stop, args.locate_step)) for corner in args.corners}
    absorb(launch(deal("locate", locate, 0)), True)
    mark("locate", locate)

    # One lnk_clk period around it in fine steps. Where nothing failed, the period is centred on
    # the change from arrivals that cut the tile to arrivals that let it through, which is where
    # the reset meets the tile's last nibble.
    fine = {}
    for corner in args.corners:
        bad = sorted(offset for offset in locate[corner] if failing(steps[corner][offset]))
        cut = [offset for offset in locate[corner] if steps[corner][offset]["classes"] == ["restarted"]]
        through = [offset for offset in locate[corner] if steps[corner][offset]["classes"] == ["once"]
                   and cut and offset > max(cut)]
        if bad:
            centre = (bad[0] + bad[-1]) // 2 // args.step * args.step
        elif cut and through:
            centre = (max(cut) + min(through)) // 2 // args.step * args.step
        else:
            centre = args.center
            problems[corner].append("no located arrival both cut a tile and let one through, so the "
                                    "race was not reached")
        low, high = centre - args.period // 2, centre + args.period // 2
        if bad:
            low = min(low, bad[0] - args.locate_step)
            high = max(high, bad[-1] + args.locate_step)
        fine[corner] = [offset for offset in range(low, high, args.step)]
        print(f"race: {corner} fine sweep from {low} to {high - args.step} ps", flush=True)
    for corner in args.corners:
        for offset in fine[corner]:
            steps[corner].pop(offset, None)
    absorb(launch(deal("sweep", fine, 0)), True)
    mark("sweep", fine)

    # Steps that violated a first stage, again with the stage resolved to 1
    again = {corner: sorted(offset for offset, step in steps[corner].items() if step["first_stages"])
             for corner in args.corners}
    absorb(launch([(corner, "resolve1", part, 1) for corner, part in again.items() if part]), False)
    sweep_wall = time.time() - began

    # Edges of the failing windows by bisection, both resolutions in each round
    brackets = {corner: edges_of(steps[corner]) for corner in args.corners}
    round_number = 0
    while any(b - a > args.resolution for corner in args.corners for a, b in brackets[corner]):
        jobs = []
        middles = {}
        for corner in args.corners:
            middles[corner] = sorted({(a + b) // 2 for a, b in brackets[corner] if b - a > args.resolution})
            if middles[corner]:
                jobs.append((corner, f"bisect{round_number}r0", middles[corner], 0))
                jobs.append((corner, f"bisect{round_number}r1", middles[corner], 1))
        results = launch(jobs)
        for corner in args.corners:
            mine = [result for result in results if result["corner"] == corner]
            if not mine:
                continue
            found = {}
            for result in mine:
                part, trouble = collect(result, args.setup_ps, args.hold_ps, counts)
                problems[corner] += [f"{result['name']}: {line}" for line in trouble]
                for offset in result["offsets"]:
                    step = part.get(offset, {"offset": offset, "classes": ["undecided"],
                                             "ideal_classes": ["undecided"], "first_stages": [],
                                             "other_violations": [], "run": result["name"], "arrival": None,
                                             "ambiguous": 0, "resolve": result["resolve"]})
                    found.setdefault(offset, []).append(step)
            for offset, pair in found.items():
                first = pair[0]
                if len(pair) == 2 and (pair[0]["first_stages"] or pair[1]["first_stages"]):
                    first = merge(pair[0], pair[1])
                elif len(pair) == 2 and pair[0]["classes"] != pair[1]["classes"]:
                    problems[corner].append(f"step {offset} ps differs between resolutions without a "
                                            "first-stage violation")
                    first = merge(pair[0], pair[1])
                first["bisection"] = True
                first["phase"] = "bisect"
                steps[corner][offset] = first
            new = []
            for a, b in brackets[corner]:
                if b - a <= args.resolution:
                    new.append((a, b))
                    continue
                middle = (a + b) // 2
                if failing(steps[corner][middle]) == failing(steps[corner][a]):
                    new.append((middle, b))
                else:
                    new.append((a, middle))
            brackets[corner] = new
        round_number += 1
    total_wall = time.time() - began
    report(args, steps, problems, runner.timing, sweep_wall, total_wall, fine)


def edges_of(steps):
    ordered = sorted(offset for offset in steps if steps[offset].get("phase") == "sweep")
    return [(a, b) for a, b in zip(ordered, ordered[1:])
            if failing(steps[a]) != failing(steps[b]) and not steps[a].get("bisection")
            and not steps[b].get("bisection")]


def windows_of(steps, key="classes"):
    """Failing stretches of the sweep's own steps: (first failing, last failing, left pass, right pass)"""
    ordered = [offset for offset in sorted(steps) if steps[offset].get("phase") == "sweep"]
    stretches = []
    begin = None
    for i, offset in enumerate(ordered):
        if failing(steps[offset], key) and begin is None:
            begin = i
        if begin is not None and (i + 1 == len(ordered) or not failing(steps[ordered[i + 1]], key)):
            stretches.append((ordered[begin], offset, ordered[begin - 1] if begin > 0 else None,
                              ordered[i + 1] if i + 1 < len(ordered) else None))
            begin = None
    return stretches


def report(args, steps, problems, timing, sweep_wall, total_wall, fine):
    lines = [f"Link reset race, release {args.release}",
             f"run {args.name}, {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}",
             f"arrival located in steps of {args.locate_step} ps from {args.locate_start} to "
             f"{args.locate_stop - args.locate_step} ps, then swept in steps of {args.step} ps; "
             f"edges bisected to {args.resolution} ps",
             f"formatter setup {args.setup_ps} ps, hold {args.hold_ps} ps at the pins; "
             "arrival = sys_clk edge loading lnk_clear minus the lnk_clk edge of the tile's last nibble, at the pins",
             ""]
    table = []
    verdict = "PASS"
    for corner in args.corners:
        mine = steps[corner]
        sweep_steps = [offset for offset in mine if mine[offset].get("phase") == "sweep"]
        bad = [offset for offset in mine if failing(mine[offset])]
        undecided = [offset for offset in mine if "undecided" in mine[offset]["classes"]]
        both = sorted(offset for offset in mine if mine[offset].get("both_ways"))
        stretches = windows_of(mine)
        ideal = windows_of(mine, "ideal_classes")
        lines.append(f"{corner} corner: {len(sweep_steps)} sweep steps from {fine[corner][0]} to "
                     f"{fine[corner][-1]} ps, {sum(1 for o in mine if mine[o].get('phase') == 'locate')} locating "
                     f"and {sum(1 for o in mine if mine[o].get('phase') == 'bisect')} bisection steps; "
                     f"{len(bad)} failing, {len(undecided)} undecided")
        if bad or undecided or problems[corner]:
            verdict = "FAIL"
        for first, last, left, right in stretches:
            low = refined(mine, left, first)
            high = refined(mine, last, right)
            width = (high[0] + high[1]) / 2 - (low[0] + low[1]) / 2 if None not in low + high else None
            left_classes = sorted(set(mine[first]["classes"]) - OK_CLASSES)
            right_classes = sorted(set(mine[last]["classes"]) - OK_CLASSES)
            inner = sorted({name for offset in mine if first <= offset <= last for name in mine[offset]["classes"]
                            if name not in OK_CLASSES})
            lines.append(f"  failing window: opens between {fmt(low[0])} and {fmt(low[1])} ps, closes between "
                         f"{fmt(high[0])} and {fmt(high[1])} ps, width {fmt(width)} ps")
            lines.append(f"    early side gives {', '.join(left_classes)}; late side gives "
                         f"{', '.join(right_classes)}; inside: {', '.join(inner)}")
            table.append((corner, f"{fmt(midpoint(low))} to {fmt(midpoint(high))}", fmt(width),
                          ", ".join(left_classes), ", ".join(right_classes)))
        if not stretches:
            lines.append("  no failing arrival")
            table.append((corner, "none", "0", "", ""))
        for first, last, _, _ in ideal:
            lines.append(f"  with a formatter that samples at the edge alone: failing from {first} to {last} ps")
        if not ideal:
            lines.append("  with a formatter that samples at the edge alone: no failing arrival")
        edge_only = "; ".join(f"{first} to {last}" for first, last, _, _ in ideal) or "none"
        for index in range(len(table)):
            if table[index][0] == corner and len(table[index]) == 5:
                table[index] = table[index] + (edge_only,)
        for offset in both:
            step = mine[offset]
            lines.append(f"  resolved both ways at {offset} ps ({', '.join(step['first_stages'])}): "
                         f"{', '.join(step['classes'])}")
        other = [offset for offset in mine if mine[offset]["other_violations"]]
        flops = sorted({name for offset in other for name in mine[offset]["other_violations"]})
        if other:
            lines.append(f"  {len(other)} steps violate timing checks of other flops, which then go X: "
                         f"{', '.join(flops[:12])}{' ...' if len(flops) > 12 else ''}")
        delays = sorted({mine[offset].get("clear_delay") for offset in mine} - {None})
        if delays:
            lines.append(f"  lnk_clear follows its sys_clk edge at the pin by {delays[0]} to {delays[-1]} ps")
        for line in problems[corner][:20]:
            lines.append(f"  problem: {line}")
        lines.append("")
    steps_run = sum(entry["steps"] for entry in timing)
    wall = sum(entry["wall_s"] for entry in timing)
    lines.append(f"time: {len(timing)} runs, {steps_run} steps, {wall:.0f} s of runs "
                 f"({wall / max(steps_run, 1):.1f} s a step on one thread)"
                 + (f"; locating, sweep and resolution reruns {sweep_wall / 60:.1f} min, with bisection "
                    f"{total_wall / 60:.1f} min on {args.jobs} threads" if total_wall else ""))
    lines.append(f"RACE {verdict}")
    os.makedirs(args.dir, exist_ok=True)
    with open(os.path.join(args.dir, "summary.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    rows = [("Corner", "Failing arrivals (ps)", "Width (ps)", "Early side", "Late side",
             "Edge-only sampler (ps)")] + table
    widths = [max(len(row[i] or "-") for row in rows) for i in range(6)]
    rule = "  ".join("=" * width for width in widths)
    text = [f"Release {args.release}, run {args.name}", "", rule,
            "  ".join(rows[0][i].ljust(widths[i]) for i in range(6)).rstrip(), rule]
    text += ["  ".join((row[i] or "-").ljust(widths[i]) for i in range(6)).rstrip() for row in rows[1:]]
    text.append(rule)
    with open(os.path.join(args.dir, "table.rst"), "w") as file:
        file.write("\n".join(text) + "\n")
    with open(os.path.join(args.dir, "steps.json"), "w") as file:
        json.dump({"steps": {corner: {str(k): v for k, v in sorted(steps[corner].items())} for corner in steps},
                   "timing": timing}, file, indent=1)
    print("\n".join(lines))
    if verdict != "PASS":
        sys.exit(1)


def refined(steps, outside, inside):
    """The closest pair of steps around the edge between a passing and a failing sweep step"""
    if outside is None:
        return (None, inside)
    if inside is None:
        return (outside, None)
    low, high = min(outside, inside), max(outside, inside)
    between = sorted(offset for offset in steps if low <= offset <= high)
    pairs = [(a, b) for a, b in zip(between, between[1:]) if failing(steps[a]) != failing(steps[b])]
    if outside < inside:
        return pairs[-1] if pairs else (low, high)
    return pairs[0] if pairs else (low, high)


def midpoint(pair):
    return None if None in pair else (pair[0] + pair[1]) / 2


def fmt(value):
    if value is None:
        return "?"
    return f"{value:.0f}" if float(value).is_integer() else f"{value:.1f}"


def rejudge(args):
    """Judges the runs of an earlier sweep again from their logs, in the order they were run"""
    order = {"locate": 0, "sweep": 1, "resolve": 2, "bisect": 3}
    steps = {corner: {} for corner in args.corners}
    problems = {corner: [] for corner in args.corners}
    timing = []
    fine = {}
    for corner in args.corners:
        folder = os.path.join(args.dir, corner, "runs")
        runs = []
        for name in os.listdir(folder):
            if name.endswith(".json"):
                with open(os.path.join(folder, name)) as file:
                    meta = json.load(file)
                phase = re.match(r"[a-z]+", meta["name"]).group(0)
                number = re.search(r"(\d+)", meta["name"])
                runs.append((order[phase], int(number.group(1)) if phase == "bisect" else 0, meta["resolve"],
                             phase, meta))
        runs.sort(key=lambda run: run[:3])
        pending = {}
        for _, round_number, resolve, phase, meta in runs:
            base = os.path.join(folder, meta["name"])
            result = dict(meta, log=base + ".log", violations=base + ".violations")
            timing.append({"corner": corner, "run": meta["name"], "steps": len(meta["offsets"]),
                           "wall_s": meta["wall"], "status": meta["status"]})
            found, trouble = collect(result, args.setup_ps, args.hold_ps, args.counts)
            problems[corner] += [f"{meta['name']}: {line}" for line in trouble]
            for offset in meta["offsets"]:
                step = found.get(offset, {"offset": offset, "classes": ["undecided"], "ideal_classes": ["undecided"],
                                          "first_stages": [], "other_violations": [], "run": meta["name"],
                                          "arrival": None, "ambiguous": 0, "resolve": resolve})
                if phase in ("locate", "sweep"):
                    step["phase"] = phase
                    steps[corner][offset] = step
                elif phase == "resolve":
                    steps[corner][offset] = merge(steps[corner][offset], step)
                else:
                    pending.setdefault((round_number, offset), []).append(step)
        for (round_number, offset), pair in sorted(pending.items()):
            first = pair[0]
            if len(pair) == 2 and (pair[0]["first_stages"] or pair[1]["first_stages"]
                                   or pair[0]["classes"] != pair[1]["classes"]):
                first = merge(pair[0], pair[1])
            first["phase"] = "bisect"
            first["bisection"] = True
            steps[corner][offset] = first
        fine[corner] = sorted(offset for offset in steps[corner] if steps[corner][offset].get("phase") == "sweep")
    report(args, steps, problems, timing, 0, 0, fine)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True)
    parser.add_argument("--name", required=True, help="run name for the summary")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--sdf-dir", required=True)
    parser.add_argument("--netlist", required=True, help="the chip netlist that the SDF belongs to")
    parser.add_argument("--sim", required=True, help="simulator command with {mtm} {sdf} {violations} {include}")
    parser.add_argument("--counts", default="", help="command printing a run's annotation counts")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--locate-start", type=int, default=-80000)
    parser.add_argument("--locate-stop", type=int, default=20000)
    parser.add_argument("--locate-step", type=int, default=1000)
    parser.add_argument("--period", type=int, default=20000)
    parser.add_argument("--center", type=int, default=-10000, help="middle of the fine sweep where the race "
                        "was not located")
    parser.add_argument("--step", type=int, default=100)
    parser.add_argument("--resolution", type=int, default=10)
    parser.add_argument("--setup-ps", type=int, default=8000)
    parser.add_argument("--hold-ps", type=int, default=2000)
    parser.add_argument("--chunks", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=5)
    parser.add_argument("--stages-only", action="store_true")
    parser.add_argument("--rejudge", action="store_true", help="judge the logs of the last sweep again")
    args = parser.parse_args()
    os.makedirs(args.dir, exist_ok=True)
    if args.stages_only:
        write_stages(args.netlist, os.path.join(args.dir, "race_stages.svh"))
        return
    if args.rejudge:
        rejudge(args)
        return
    sweep(args)


if __name__ == "__main__":
    main()
