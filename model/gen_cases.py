#!/usr/bin/env python3
"""Writes the lane and chip test cases into tests/cases."""

import argparse
import os
import random
import sys

import tiles
import wic_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write("%0*x\n" % (digits, value))


# Lane cases

def lane_basic():
    rng = random.Random(1001)
    directed = dict(tiles.directed())
    chosen = [(name, pixels, 248) for name, pixels in directed.items()]
    chosen += [
        ("split at the top plane", directed["split at the top plane"], 16),
        ("one bright pixel", directed["one bright pixel"], 16),
        ("full budget, complete, 1984 bits", directed["full budget, complete, 1984 bits"], 247),
    ]
    for budget in (248, 16, rng.randint(17, 247), rng.randint(17, 247)):
        chosen.append(("noise", tiles.noise(rng), budget))
    for period, budget in ((1, 248), (2, 248), (4, 16), (8, rng.randint(17, 247))):
        chosen.append(("checkerboard %d" % period, tiles.checkerboard(period), budget))
    for kind, at, budget in (("vertical", 7, 248), ("horizontal", 8, 16), ("diagonal", 15, rng.randint(17, 247)),
                             ("corner", 3, 248)):
        chosen.append(("full-scale step " + kind, tiles.step(kind, at), budget))
    for budget in (248, 16, 248, 16) + tuple(rng.randint(17, 247) for _ in range(4)):
        chosen.append(("random content", tiles.random_content(rng), budget))
    chosen.append(("inverted checkerboard 1", tiles.checkerboard(1, phase=1), 248))
    chosen.append(("stripes 1", tiles.stripes(1, True), 200))
    chosen.append(("noise 2040..2056", tiles.noise(rng, 2040, 2056), 248))
    return chosen


def lane_budget():
    rng = random.Random(2002)
    chosen = []
    steps = (16, 17, 18, 19, 20, 31, 32, 33, 63, 64, 65, 100, 127, 128, 129, 200, 246, 247, 248)
    for name, pixels in (("noise", tiles.noise(rng)), ("random content", tiles.textured(rng))):
        chosen += [(name, pixels, budget) for budget in steps]
    for bits, budget in ((799, 100), (800, 100), (801, 100), (128, 16), (129, 16)):
        pixels = tiles.full_budget(rng, bits, bits, budget)
        chosen.append(("complete coding of %d bits" % bits, pixels, budget))
    return chosen


def lane_case(name, chosen):
    inputs = []
    expected = []
    for label, pixels, budget in chosen:
        words = model.tile_words(pixels)
        coded = model.lane(words, budget)
        problems = model.check_decoded(coded.coef, coded.words, coded.bytes, coded.plane, coded.complete)
        if problems:
            raise SystemExit("%s, %s: %s" % (name, label, problems[0]))
        inputs.append(budget)
        inputs.extend(words)
        expected.append((coded.plane << 8) | coded.bytes)
        expected.extend(coded.words)
    write_hex(os.path.join(CASES, "lane_%s.count.hex" % name), [len(chosen)], 1)
    write_hex(os.path.join(CASES, "lane_%s.in.hex" % name), inputs, 16)
    write_hex(os.path.join(CASES, "lane_%s.exp.hex" % name), expected, 8)
    print("lane_%s: %d tiles" % (name, len(chosen)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", help="generate only this case")
    args = parser.parse_args()
    os.makedirs(CASES, exist_ok=True)
    lanes = {"basic": lane_basic, "budget": lane_budget}
    for name, make in lanes.items():
        if args.only in (None, "lane_" + name):
            lane_case(name, make())
    return 0


if __name__ == "__main__":
    sys.exit(main())
