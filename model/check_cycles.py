#!/usr/bin/env python3
"""Lane cycle estimate per tile kind at the largest budget, against 4,096 cycles."""

import argparse
import random
import sys

import lane_cycles
import tiles
import wic_model as model

KINDS = ("load", "wavelet", "significance", "coding", "close", "total")


def kinds(rng):
    yield "noise", [tiles.noise(rng) for _ in range(8)]
    yield "one bright pixel", [tiles.bright(y, x) for y, x in ((0, 0), (6, 9), (15, 15), (8, 8), (3, 12))]
    yield "checkerboard", [tiles.checkerboard(p, phase=f) for p in (1, 2, 4, 8) for f in (0, 1)]
    yield "full-scale step", [tiles.step(k, a, lo, hi) for k in ("vertical", "horizontal", "diagonal", "corner")
                              for a in (1, 7, 8, 15) for lo, hi in ((0, 4095), (4095, 0))]
    yield "random content", [tiles.random_content(rng) for _ in range(40)]
    yield "mixed adversarial", [tiles.adversarial(rng)[1] for _ in range(40)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budget", type=int, default=248)
    parser.add_argument("--limit", type=int, default=lane_cycles.TILE_BUDGET, help="cycles a tile may take (4096)")
    parser.add_argument("--step-latency", type=int, default=2, help="cycles between dependent lifting steps (2)")
    parser.add_argument("--serial", action="store_true", help="the packer takes one bit a cycle")
    args = parser.parse_args()

    rng = random.Random(5005)
    print("%-20s %6s %8s %13s %7s %6s %6s %6s" % (("tile kind",) + KINDS + ("bits",)))
    worst = 0
    over = []
    for name, group in kinds(rng):
        best = None
        for pixels in group:
            coded = model.code_tile(pixels, args.budget)
            phases = lane_cycles.estimate(coded, args.step_latency, args.serial)
            phases["bits"] = len(coded.bits)
            if best is None or phases["total"] > best["total"]:
                best = phases
        print("%-20s %6d %8d %13d %7d %6d %6d %6d" % ((name,) + tuple(best[k] for k in KINDS + ("bits",))))
        worst = max(worst, best["total"])
        over += [(name, k, best[k]) for k in lane_cycles.PHASE_BUDGET if best[k] > lane_cycles.PHASE_BUDGET[k]]
    planned = tuple(lane_cycles.PHASE_BUDGET[k] for k in KINDS[:-1]) + (lane_cycles.TILE_BUDGET,)
    print("planned              %6d %8d %13d %7d %6d %6d" % planned)
    for phase in lane_cycles.PHASE_BUDGET:
        values = [value for _, k, value in over if k == phase]
        if values:
            print("note: %s takes up to %d cycles, over its planned %d" % (phase, max(values), lane_cycles.PHASE_BUDGET[phase]))
    if worst > args.limit:
        print("FAIL: a tile takes %d cycles, over %d" % (worst, args.limit))
        return 1
    print("PASS: the longest tile takes %d cycles, within %d" % (worst, args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
