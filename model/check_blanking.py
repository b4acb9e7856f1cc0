#!/usr/bin/env python3
"""Checks by the timing model that the interface's blanking rules avoid overrun at both core clocks."""

import argparse
import sys

import wic_timing as timing
from wic_timing import Frame

TILE_COUNTS = (1, 2, 3, 4, 5, 8, 16, 33, 63, 64)
GAPS = (1, 2, 8)
HEIGHTS = range(1, 49)
TALL = 1024


def blanking(height):
    return (16 - height % 16) % 16


def narrowing(wide, narrow):
    """Blank lines of the wide frame that hold 16 lines of the width difference."""
    return -(-16 * (wide - narrow) // wide)


def sequences(tiles, gap, height, less):
    blank = max(0, blanking(height) - less)
    yield [Frame(tiles, height, gap, blank) for _ in range(4)]
    yield [Frame(tiles, height, gap, blank), Frame(tiles, 32, gap, 0), Frame(tiles, 48, gap, 0)]
    yield [Frame(tiles, 16, gap, 0), Frame(tiles, height, gap, blank), Frame(tiles, 17, gap, 15), Frame(tiles, 32, gap)]


class Grade:
    def __init__(self, sys_ns, words, lane_cycles, short_gap):
        self.sys_ns = sys_ns
        self.words = words
        self.lane_cycles = lane_cycles
        self.short_gap = short_gap

    def gap(self, tiles, gap=1):
        rule = timing.line_gap(tiles, self.sys_ns, self.words)
        if rule > 1:
            rule -= self.short_gap
        return max(gap, rule)

    def overruns(self, frames, **options):
        options.setdefault("lane_cycles", self.lane_cycles)
        return timing.overruns(frames, sys_ns=self.sys_ns, link_words=self.words, **options)


def check_grade(grade, less, problems):
    link = timing.Timing(sys_ns=grade.sys_ns, link_words=grade.words).link_cycles
    rule = "line gap W/64" if grade.gap(64) > 1 else "line gap 1"
    print("core clock %.3f ns, %.2f Mpixel/s, %d-word tiles, %.0f cycles on the link against %d for a tile's "
          "pixels, %s" % (grade.sys_ns, 1e3 / (timing.PIXEL * grade.sys_ns), grade.words, link,
                          256 * timing.PIXEL, rule))
    where = "%.3f ns, %d words" % (grade.sys_ns, grade.words)

    # stated blanking
    failures = []
    runs = 0
    for read_cycles in (timing.READ_CYCLES, 160):
        for tiles in TILE_COUNTS:
            for gap in GAPS:
                for height in HEIGHTS:
                    for frames in sequences(tiles, grade.gap(tiles, gap), height, less):
                        runs += 1
                        found = grade.overruns(frames, read_cycles=read_cycles)
                        if found:
                            failures.append((tiles, gap, height, read_cycles, found[0]))
    print("  stated blanking: %d scenarios at %d cycles a tile, %d overrun" % (runs, grade.lane_cycles, len(failures)))
    for tiles, gap, height, read_cycles, strip in failures[:5]:
        print("    width %d, gap %d, height %d, load %d: frame %d strip %d overruns"
              % (16 * tiles, grade.gap(tiles, gap), height, read_cycles, strip.frame, strip.number))
    if failures:
        problems.append("%s: the stated blanking lets a strip overrun" % where)

    # one line less
    short = []
    for tiles in TILE_COUNTS:
        for gap in GAPS:
            for height in HEIGHTS:
                if blanking(height) == 0:
                    continue
                frames = [Frame(tiles, height, grade.gap(tiles, gap), blanking(height) - 1) for _ in range(4)]
                if grade.overruns(frames, blank_width="max"):
                    short.append((tiles, gap, height))
    print("  one line less: %d of %d scenarios overrun, for example width %s"
          % (len(short), len(TILE_COUNTS) * len(GAPS) * sum(1 for h in HEIGHTS if blanking(h)),
             ", ".join(sorted({str(16 * t) for t, _, _ in short}, key=int)) or "none"))
    if not short:
        problems.append("%s: one line less never overruns, so the rule is not shown to be tight" % where)

    # narrower next frame
    failures = []
    runs = 0
    for wide in TILE_COUNTS:
        for narrow in (t for t in TILE_COUNTS if t < wide):
            for height in HEIGHTS:
                runs += 1
                blank = max(0, blanking(height) + narrowing(wide, narrow) - less)
                frames = [Frame(wide, height, grade.gap(wide), blank), Frame(narrow, 32, grade.gap(narrow), 0),
                          Frame(narrow, 32, grade.gap(narrow), 0)]
                if grade.overruns(frames, blank_width="own"):
                    failures.append((wide, narrow, height))
    print("  narrower next frame: %d scenarios with 16 lines of the width difference added, %d overrun"
          % (runs, len(failures)))
    for wide, narrow, height in failures[:5]:
        print("    width %d height %d then width %d overruns" % (16 * wide, height, 16 * narrow))
    if failures:
        problems.append("%s: a narrower next frame overruns at the stated blanking" % where)
    for wide, narrow, height in ((64, 32, 32), (64, 32, 17), (16, 8, 32), (64, 8, 24)):
        frames = [Frame(wide, height, grade.gap(wide), blanking(height)), Frame(narrow, 32, grade.gap(narrow), 0),
                  Frame(narrow, 32, grade.gap(narrow), 0)]
        found = grade.overruns(frames, blank_width="max")
        needed = next(b for b in range(blanking(height), 200)
                      if not grade.overruns([Frame(wide, height, grade.gap(wide), b)] + frames[1:], blank_width="own"))
        print("    width %4d height %2d then width %4d: %s at %d lines; %d lines of width %d avoid it, %d stated"
              % (16 * wide, height, 16 * narrow, "overrun" if found else "no overrun", blanking(height), needed,
                 16 * wide, blanking(height) + narrowing(wide, narrow)))

    # tall frames
    failures = []
    for tiles in TILE_COUNTS:
        frames = [Frame(tiles, TALL, grade.gap(tiles), 0) for _ in range(2)]
        found = grade.overruns(frames)
        if found:
            failures.append((tiles, len(found)))
    print("  two frames of %d lines back to back at the line gap: %d of %d widths discard a strip"
          % (TALL, len(failures), len(TILE_COUNTS)))
    for tiles, count in failures[:5]:
        print("    width %d, gap %d: %d strips discarded" % (16 * tiles, grade.gap(tiles), count))
    if failures:
        problems.append("%s: a tall frame at the stated line gap discards strips" % where)


def check_line_gap(grade, problems):
    """Discards of 1,024 x 1,024 frames against the line gap at the largest tile."""
    gaps = (1, 2, 8, 14, 15, 16)
    print("discarded strips of 1,024 x 1,024 frames at %.3f ns, %d-word tiles, by line gap:"
          % (grade.sys_ns, grade.words))
    print("  gap          " + "".join("%5d" % gap for gap in gaps))
    counts = {}
    for number in (1, 2, 4):
        counts[number] = [len(grade.overruns([Frame(64, TALL, gap, 0) for _ in range(number)])) for gap in gaps]
        print("  %d frame%s     %s" % (number, "s" if number > 1 else " ", "".join("%5d" % c for c in counts[number])))
    rule = timing.line_gap(64, grade.sys_ns, grade.words)
    if counts[4][gaps.index(16)] or rule != 16:
        problems.append("1,024 columns: %d discards at a gap of 16, and the rule gives %d" % (counts[4][gaps.index(16)], rule))
    if not counts[2][gaps.index(15)] or not counts[2][gaps.index(2)]:
        problems.append("1,024 columns: two frames at a gap of 15 or 2 discard nothing, so W/64 is not shown to be tight")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sys-ns", type=float, action="append",
                        help="core clock period in ns, repeatable (%s)" % " and ".join(map(str, timing.SPEED_GRADES)))
    parser.add_argument("--lane-cycles", type=int, default=timing.LANE_CYCLES)
    parser.add_argument("--plant", action="store_true", help="give every frame one blanking line less than stated")
    parser.add_argument("--plant-gap", action="store_true",
                        help="make every line gap that the rule raises one pixel cycle shorter")
    args = parser.parse_args()
    less = 1 if args.plant else 0

    problems = []
    for sys_ns in args.sys_ns or timing.SPEED_GRADES:
        for words in (64, 65):
            check_grade(Grade(sys_ns, words, args.lane_cycles, int(args.plant_gap)), less, problems)
    check_line_gap(Grade(10.0, 65, args.lane_cycles, 0), problems)

    for text in problems:
        print("FAIL: " + text)
    if not problems:
        print("PASS: the stated blanking and line gaps never overrun at either core clock, and one line less does")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
