#!/usr/bin/env python3
"""Collect the hand-off views, hold them to the sign-off runs, and write the manifest."""

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ACCEPTED = ("PASS", "OPEN")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, option):
    result = []
    for value in values:
        left, equal, right = value.partition("=")
        if not equal or not left or not right:
            sys.exit(f"handoff: {option} {value} is not NAME=VALUE")
        result.append((left, right))
    return result


def relative(path):
    return os.path.relpath(os.path.abspath(path))


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff: no commit: {error}")
    return head, bool(changes)


def tracked(path):
    result = subprocess.run(["git", "ls-files", "--error-unmatch", "--", path], capture_output=True)
    return result.returncode == 0


def read_reports(entries, problems):
    reports = {}
    for level, path in entries:
        try:
            with open(path) as file:
                report = json.load(file)
        except (OSError, ValueError) as error:
            problems.append(f"{path}: {error}")
            continue
        for key in ("name", "top", "verdict", "release", "not_run", "inputs", "checks", "version"):
            if key not in report:
                problems.append(f"{path} has no '{key}'")
                break
        else:
            if report["top"] != level:
                problems.append(f"{path} is the sign-off of {report['top']}, not {level}")
            if report["verdict"] not in ACCEPTED:
                problems.append(f"{path}: {level} ended {report['verdict']}")
            if report["not_run"]:
                problems.append(f"{path}: checks left out: {', '.join(report['not_run'])}")
            report["path"] = relative(path)
            report["sha256"] = sha256(path)
            reports[level] = report
    return reports


def recorded(reports, source):
    return {level: report["inputs"][source] for level, report in reports.items()
            if source in report["inputs"]}


def pad_counts(path, problems):
    # The header is the comment line with the column names; other comments are notes
    with open(path) as file:
        lines = [line for line in file if line.strip()]
    names = [line for line in lines if line.startswith("#") and "\t" in line]
    if not names:
        problems.append(f"{path} has no header line")
        return collections.Counter()
    header = names[0].lstrip("#").strip().split("\t")
    if "signal" not in header:
        problems.append(f"{path} has no 'signal' column")
        return collections.Counter()
    rows = csv.DictReader([line for line in lines if not line.startswith("#")], fieldnames=header,
                          delimiter="\t")
    return collections.Counter(row["signal"] for row in rows)


def die_lef_pins(path):
    pins = collections.Counter()
    size = None
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                current = words[1]
            elif words[:1] == ["PORT"] and current:
                pins[current] += 1
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == current:
                current = None
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json")
    parser.add_argument("--signoff-name", action="append", default=[],
                        help="LEVEL=NAME, the sign-off configuration that LEVEL's run must be of")
    parser.add_argument("--chip-release", help="the release that the hand-off delivers, as in 1.1")
    parser.add_argument("--level", help="the chip's sign-off level, where it is not the chip itself")
    parser.add_argument("--collect", action="append", default=[], help="DEST=SOURCE, copied")
    parser.add_argument("--remade", action="append", default=[],
                        help="FILE=SOURCE, FILE must equal SOURCE as the sign-off read it")
    parser.add_argument("--made", action="append", default=[],
                        help="DEST=SCRIPT,DATABASE, written into the hand-off")
    parser.add_argument("--pads", required=True)
    parser.add_argument("--die-lef", required=True)
    parser.add_argument("--board", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--release", action="store_true")
    args = parser.parse_args()

    problems = []
    untimed = []
    manifest = os.path.join(args.out, "manifest.txt")
    for stale in (manifest, os.path.join(args.out, "SHA256SUMS")):
        if os.path.exists(stale):
            os.remove(stale)

    head, changed = commit()
    if changed and args.release:
        problems.append(f"the checkout at {head} has uncommitted changes")

    reports = read_reports(pairs(args.report, "--report"), problems)
    for level, name in pairs(args.signoff_name, "--signoff-name"):
        if level not in reports:
            problems.append(f"no sign-off run of {level} to hold to {name}")
        elif reports[level]["name"] != name:
            problems.append(f"{reports[level]['path']} is the sign-off of {reports[level]['name']}, not {name}")
    if args.release:
        for level, report in reports.items():
            if report["verdict"] != "PASS" or not report["release"]:
                problems.append(f"{report['path']}: {level} is not a release run with SIGNOFF PASS")

    # Where two runs read one file, they must have read the same bytes
    seen = {}
    for level, report in reports.items():
        for source, digest in report["inputs"].items():
            if source in seen and seen[source][1] != digest:
                problems.append(f"{source}: {seen[source][0]} and {level} signed off different files")
            seen.setdefault(source, (level, digest))

    # Files written out again from the routed databases
    layout_lines = []
    for path, source in pairs(args.remade, "--remade"):
        records = recorded(reports, source)
        if not os.path.isfile(path):
            problems.append(f"{path} was not written")
            continue
        if not records:
            problems.append(f"no sign-off run recorded {source}")
            continue
        digest = sha256(path)
        for level, expected in records.items():
            if digest != expected:
                problems.append(f"{relative(path)} is not {source} as {level}'s sign-off read it: "
                                f"the routed database has changed since")
            else:
                layout_lines.append(f"{source}: written again from its routed database, "
                                    f"equal to what {level}'s sign-off read ({digest[:16]})")

    # Files collected as they stand
    entries = []
    for dest, source in pairs(args.collect, "--collect"):
        target = os.path.join(args.out, dest)
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            problems.append(f"{dest}: {source} is missing or empty")
            continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        digest = sha256(target)
        records = recorded(reports, source)
        for level, expected in records.items():
            if digest != expected:
                problems.append(f"{dest}: {source} differs from the file that {level}'s sign-off read")
        if records:
            origin = f"{source}, as read by the sign-off of {' and '.join(sorted(records))}"
        else:
            origin = f"{source}, not read by a sign-off run"
            if args.release and dest.endswith((".gds", ".sdc", ".lef", ".lib")):
                problems.append(f"{dest}: no sign-off run read {source}")
            elif args.release and not tracked(source):
                problems.append(f"{dest}: {source} is not a file of the commit")
        entries.append((dest, origin))

    # Files written here from the routed databases
    for dest, what in pairs(args.made, "--made"):
        script, comma, database = what.partition(",")
        target = os.path.join(args.out, dest)
        if not comma:
            sys.exit(f"handoff: --made {dest}={what} is not DEST=SCRIPT,DATABASE")
        if not os.path.isfile(target) or os.path.getsize(target) == 0:
            problems.append(f"{dest} was not written")
            continue
        entries.append((dest, f"written by {script} from {database}"))

    # The die's LEF against the pad list and the signed-off outline
    pads_path = os.path.join(args.out, args.pads)
    lef_path = os.path.join(args.out, args.die_lef)
    if os.path.isfile(pads_path) and os.path.isfile(lef_path):
        expected = pad_counts(pads_path, problems)
        size, pins = die_lef_pins(lef_path)
        if pins != expected:
            missing = sorted(set(expected) - set(pins))
            extra = sorted(set(pins) - set(expected))
            problems.append(f"{args.die_lef}: bond pads differ from the pad list "
                            f"(missing {missing or 'none'}, not in the list {extra or 'none'}, "
                            f"{sum(pins.values())} pads against {sum(expected.values())})")
        chip = reports.get("wic_chip")
        if chip:
            outline = (chip["figures"].get("die_width_um"), chip["figures"].get("die_height_um"))
            if size is None or None in outline or any(abs(a - b) > 0.001 for a, b in zip(size, outline)):
                problems.append(f"{args.die_lef}: outline {size} is not the signed-off die {outline}")

    # The board timing sheet must come from these layouts: its tables name the flat timing's
    # netlists and parasitics, which are written here again by the same extraction
    board_path = os.path.join(args.out, args.board)
    if os.path.isfile(board_path):
        with open(board_path) as file:
            prints = re.findall(r"^\.\. flat input (\S+) sha256 ([0-9a-f]{64})$", file.read(), re.MULTILINE)
        if not prints:
            problems.append(f"{args.board} names none of the flat timing's inputs")
        timed = re.search(r"^\.\. flat modes (.+)$", open(board_path).read(), re.MULTILINE)
        untimed = sorted(set(args.modes) - set(timed.group(1).split() if timed else []))
        if untimed and args.release:
            problems.append(f"{args.board}: the flat timing of the sheet has no mode {', '.join(untimed)}")
        for name, digest in prints:
            level = name.split("_")[1].split(".")[0] if name.startswith("wic_") else ""
            here = os.path.join(args.out, level, name)
            if not os.path.isfile(here):
                problems.append(f"{args.board}: the hand-off has no {name} to compare with")
            elif sha256(here) != digest:
                problems.append(f"{args.board}: its figures were timed on another {name} "
                                f"than this layout's; make flat-timing and make board-timing again")

    if problems:
        for problem in problems:
            print(f"handoff: {problem}", file=sys.stderr)
        print(f"handoff: FAIL, no manifest written (problems: {len(problems)})", file=sys.stderr)
        sys.exit(1)

    title = f"Roscoff-WIC hand-off of run {args.run}"
    if args.chip_release:
        title = f"Roscoff-WIC release {args.chip_release} hand-off of run {args.run}"
    if args.level:
        title += f", chip level {args.level}"
    lines = [title,
             f"Written by scripts/handoff.py (make handoff) at commit {head}"
             + (", with uncommitted changes" if changed else ""),
             "", "Sign-off runs"]
    for level, report in sorted(reports.items()):
        lines.append(f"  {level}: SIGNOFF {report['verdict']}"
                     + (" (release)" if report["release"] else "")
                     + f", signoff {report['version']}, {report['path']} sha256 {report['sha256']}")
        for name, check in report["checks"].items():
            if check.get("status") not in ("pass", "n/a"):
                for item in check.get("items", []):
                    if item.get("status") != "pass":
                        reason = item.get("pending", "not on the pending list")
                        lines.append(f"    {check['status']}: {name}:{item.get('name')}: {reason}")
    if untimed:
        lines += ["", f"The board timing sheet's flat timing has no mode {', '.join(untimed)}."]
    lines += ["", "Layouts"] + [f"  {line}" for line in layout_lines]
    lines += ["", "Files", f"  {'bytes':>10}  {'sha256':64}  file, and where it comes from"]
    sums = []
    for dest, origin in sorted(entries):
        target = os.path.join(args.out, dest)
        digest = sha256(target)
        lines.append(f"  {os.path.getsize(target):>10}  {digest}  {dest}, {origin}")
        sums.append(f"{digest}  {dest}")
    with open(manifest, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "SHA256SUMS"), "w") as file:
        file.write("\n".join(sums) + "\n")
    verdicts = ", ".join(f"{level} {report['verdict']}" for level, report in sorted(reports.items()))
    print(f"handoff: {len(entries)} files in {args.out} ({verdicts}), manifest {manifest}")


if __name__ == "__main__":
    main()
