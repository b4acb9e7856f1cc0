#!/usr/bin/env python3
"""Checks by the timing model that (16 - H mod 16) mod 16 blanking lines avoid overrun at the full rate."""

import argparse
import sys

import wic_timing as timing
from wic_timing import Frame

TILE_COUNTS = (1, 2, 3, 4, 5, 8, 16, 33, 63, 64)
GAPS = (1, 2, 8)
HEIGHTS = range(1, 49)


def blanking(height):
    return (16 - height % 16) % 16


def sequences(tiles, gap, height, less):
    blank = max(0, blanking(height) - less)
    yield [Frame(tiles, height, gap, blank) for _ in range(4)]
    yield [Frame(tiles, height, gap, blank), Frame(tiles, 32, gap, 0), Frame(tiles, 48, gap, 0)]
    yield [Frame(tiles, 16, gap, 0), Frame(tiles, height, gap, blank), Frame(tiles, 17, gap, 15), Frame(tiles, 32, gap)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-cycles", type=int, default=timing.LANE_CYCLES)
    parser.add_argument("--plant", action="store_true", help="give every frame one blanking line less than stated")
    args = parser.parse_args()
    less = 1 if args.plant else 0

    failures = []
    runs = 0
    for read_cycles in (timing.READ_CYCLES, 160):
        for tiles in TILE_COUNTS:
            for gap in GAPS:
                for height in HEIGHTS:
                    for frames in sequences(tiles, gap, height, less):
                        runs += 1
                        found = timing.overruns(frames, lane_cycles=args.lane_cycles, read_cycles=read_cycles)
                        if found:
                            failures.append((tiles, gap, height, read_cycles, found[0]))
    print("stated blanking: %d scenarios at %d cycles a tile, %d overrun" % (runs, args.lane_cycles, len(failures)))
    for tiles, gap, height, read_cycles, strip in failures[:5]:
        print("  width %d, gap %d, height %d, load %d: frame %d strip %d overruns"
              % (16 * tiles, gap, height, read_cycles, strip.frame, strip.number))

    short = []
    for tiles in TILE_COUNTS:
        for gap in GAPS:
            for height in HEIGHTS:
                if blanking(height) == 0:
                    continue
                frames = [Frame(tiles, height, gap, blanking(height) - 1) for _ in range(4)]
                if timing.overruns(frames, lane_cycles=args.lane_cycles, blank_width="max"):
                    short.append((tiles, gap, height))
    print("one line less: %d of %d scenarios overrun, for example width %s"
          % (len(short), len(TILE_COUNTS) * len(GAPS) * sum(1 for h in HEIGHTS if blanking(h)),
             ", ".join(sorted({str(16 * t) for t, _, _ in short}, key=int)) or "none"))

    print("narrower next frame, at the stated blanking:")
    for wide, narrow, height in ((64, 32, 32), (64, 32, 17), (16, 8, 32), (64, 8, 24)):
        frames = [Frame(wide, height, 1, blanking(height)), Frame(narrow, 32, 1, 0), Frame(narrow, 32, 1, 0)]
        found = timing.overruns(frames, lane_cycles=args.lane_cycles, blank_width="max")
        needed = next(b for b in range(blanking(height), 200)
                      if not timing.overruns([Frame(wide, height, 1, b)] + frames[1:], lane_cycles=args.lane_cycles,
                                             blank_width="own"))
        print("  width %4d height %2d then width %4d: %s; %d blanking lines of width %d avoid it"
              % (16 * wide, height, 16 * narrow, "overrun" if found else "no overrun", needed, 16 * wide))

    failed = False
    if failures:
        print("FAIL: the stated blanking lets a strip overrun")
        failed = True
    if not short:
        print("FAIL: one line less never overruns, so the rule is not shown to be tight")
        failed = True
    if not failed:
        print("PASS: the stated blanking never overruns, and one line less does")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
