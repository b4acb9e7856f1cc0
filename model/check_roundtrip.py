#!/usr/bin/env python3
"""Codes and decodes tiles and compares the decoded bit planes with the coefficients."""

import argparse
import random
import sys

import gen_cases
import tiles
import wic_model as model


def test_tiles(count):
    rng = random.Random(4004)
    chosen = [(label, pixels, budget) for label, pixels, budget in gen_cases.lane_basic()]
    chosen += gen_cases.lane_budget()
    noisy = tiles.noise(rng)
    chosen += [("noise", noisy, budget) for budget in range(16, 249)]
    for _ in range(count):
        kind, pixels = tiles.adversarial(rng)
        budget = rng.choice((16, 248, rng.randint(16, 248)))
        chosen.append((kind, pixels, budget))
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=300, help="random adversarial tiles (300)")
    parser.add_argument("--plant", action="store_true", help="flip one payload bit of every tile before decoding")
    args = parser.parse_args()

    failures = 0
    complete = 0
    chosen = test_tiles(args.count)
    for label, pixels, budget in chosen:
        coded = model.code_tile(pixels, budget)
        words = list(coded.words)
        if args.plant:
            position = min(len(coded.bits) - 1, 40)
            words[position // 32] ^= 1 << (31 - position % 32)
        problems = model.check_decoded(coded.coef, words, coded.bytes, coded.plane, coded.complete)
        complete += coded.complete
        if problems:
            failures += 1
            if failures <= 5:
                print("%s, budget %d: %s" % (label, budget, problems[0]))
    print("%d tiles, %d coded completely" % (len(chosen), complete))
    if failures:
        print("FAIL: %d tiles do not decode to their coefficients" % failures)
        return 1
    print("PASS: every tile decodes to its known bit planes, and every complete one exactly")
    return 0


if __name__ == "__main__":
    sys.exit(main())
