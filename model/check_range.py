#!/usr/bin/env python3
"""Checks that no wavelet value of any 12-bit tile leaves 16 bits."""

import argparse
import random
import sys

import tiles
import wic_model as model

LOW = -2048
HIGH = 2047


# Bound over every tile

class Affine:
    """A value as a linear form over the 256 level-shifted pixels and the rounding errors.

    Each rounding floor(z) = z - e brings its own error e in [0, 1 - 2^-shift],
    kept as a separate symbol so that errors that cancel are not counted twice.
    """

    __slots__ = ("weights", "constant", "errors")

    def __init__(self, weights, constant=0.0, errors=None):
        self.weights = weights
        self.constant = constant
        self.errors = errors or {}

    def range(self):
        top = sum(HIGH * w if w > 0 else LOW * w for w in self.weights) + self.constant
        bottom = sum(LOW * w if w > 0 else HIGH * w for w in self.weights) + self.constant
        for coefficient, largest in self.errors.values():
            if coefficient > 0:
                top += coefficient * largest
            else:
                bottom += coefficient * largest
        return bottom, top


def _combine(a, b, scale=1.0):
    errors = {}
    for source in (a.errors, b.errors):
        for key, (coefficient, largest) in source.items():
            old = errors.get(key, (0.0, largest))[0]
            errors[key] = (old + scale * coefficient, largest)
    weights = [scale * (x + y) for x, y in zip(a.weights, b.weights)]
    return Affine(weights, scale * (a.constant + b.constant), errors)


_rounding_count = [0]


def affine_term(a, b, factor, rounding, shift):
    """floor((factor * (a + b) + rounding) / 2^shift) as an Affine, and the sum a + b."""
    term = _combine(a, b, factor / (1 << shift))
    term.constant += rounding / (1 << shift)
    _rounding_count[0] += 1
    term.errors[_rounding_count[0]] = (-1.0, 1.0 - 1.0 / (1 << shift))
    return term, _combine(a, b)


def affine_add(a, b):
    return _combine(a, b)


def affine_lift(line, report):
    half = len(line) // 2
    s = line[0::2]
    d = line[1::2]
    for target, factor, rounding, shift in model.LIFTING:
        if target == "d":
            for n in range(half):
                right = s[n + 1] if n + 1 < half else s[half - 1]
                term, pair = affine_term(s[n], right, factor, rounding, shift)
                report("sum", pair, factor, rounding)
                d[n] = affine_add(d[n], term)
                report("step", d[n])
        else:
            for n in range(half):
                left = d[n - 1] if n > 0 else d[0]
                term, pair = affine_term(left, d[n], factor, rounding, shift)
                report("sum", pair, factor, rounding)
                s[n] = affine_add(s[n], term)
                report("step", s[n])
    return s + d


def bound_all():
    """Largest magnitudes that any 12-bit tile can reach, and the linear forms of stored values."""
    largest = {"step": 0.0, "stored": 0.0, "sum": 0.0, "product": 0.0}

    def report(kind, value, factor=None, rounding=None):
        low, high = value.range()
        if kind == "sum":
            largest["sum"] = max(largest["sum"], -low, high)
            largest["product"] = max(largest["product"], abs(factor) * max(-low, high) + rounding)
        else:
            largest[kind] = max(largest[kind], -low, high)

    grid = [[Affine([1.0 if k == 16 * y + x else 0.0 for k in range(256)]) for x in range(16)] for y in range(16)]
    stored = []
    for level, size in enumerate((16, 8, 4), 1):
        for y in range(size):
            grid[y][:size] = affine_lift(grid[y][:size], report)
        stored.append(("level %d rows" % level, [(y, x, grid[y][x]) for y in range(size) for x in range(size)]))
        for x in range(size):
            column = affine_lift([grid[y][x] for y in range(size)], report)
            for y in range(size):
                grid[y][x] = column[y]
        stored.append(("level %d columns" % level, [(y, x, grid[y][x]) for y in range(size) for x in range(size)]))
    for _, values in stored:
        for _, _, value in values:
            report("stored", value)
    return largest, stored


# Search over tiles

def sign_pattern(weights, direction):
    return [[(4095 if w * direction > 0 else 0) if w else 2048 for w in weights[16 * y:16 * y + 16]]
            for y in range(16)]


class Tracker:
    """Largest stored value and largest lifting-buffer value over the tiles run."""

    def __init__(self):
        self.stored = (0, None)
        self.buffer = (0, None)
        self.tiles = 0

    def run(self, name, pixels):
        stored = [0]
        buffer = [0]

        def observe(level, direction, grid, size):
            for y in range(size):
                for x in range(size):
                    stored[0] = max(stored[0], abs(grid[y][x]))

        def watch(s, d):
            buffer[0] = max(buffer[0], max(map(abs, s)), max(map(abs, d)))

        shifted = [[p - 2048 for p in row] for row in pixels]
        model.forward(shifted, observe, watch)
        self.tiles += 1
        if stored[0] > self.stored[0]:
            self.stored = (stored[0], name)
        if buffer[0] > self.buffer[0]:
            self.buffer = (buffer[0], name)
        return stored[0]


def climb(tracker, name, pixels, rounds=2):
    """Greedy pixel flips between 0 and 4095 from a good start."""
    best = tracker.run(name, pixels)
    pixels = [list(row) for row in pixels]
    for _ in range(rounds):
        improved = False
        for y in range(16):
            for x in range(16):
                old = pixels[y][x]
                pixels[y][x] = 4095 if old < 2048 else 0
                value = tracker.run(name + ", climbed", pixels)
                if value > best:
                    best = value
                    improved = True
                else:
                    pixels[y][x] = old
        if not improved:
            break
    return best


def bits(value):
    return int(value).bit_length() + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bits", type=int, default=16, help="stored word width to check against (16)")
    parser.add_argument("--random", type=int, default=1000, help="random tiles of each kind (1000)")
    args = parser.parse_args()
    limit = (1 << (args.bits - 1)) - 1

    largest, stored = bound_all()
    print("Bound over every 12-bit tile        magnitude  bits")
    for stage, values in stored:
        top = max(max(-low, high) for low, high in (value.range() for _, _, value in values))
        print("  stored after %-20s %9.1f  %4d" % (stage, top, bits(top)))
    print("  lifting buffer after a step       %9.1f  %4d" % (largest["step"], bits(largest["step"])))
    print("  sum of two samples                %9.1f  %4d" % (largest["sum"], bits(largest["sum"])))
    print("  constant x sum + rounding         %9.1f  %4d" % (largest["product"], bits(largest["product"])))

    tracker = Tracker()
    starts = []
    for stage, values in stored:
        for y, x, value in values:
            for direction in (1, -1):
                name = "%s (%d, %d) %s" % (stage, y, x, "max" if direction > 0 else "min")
                pixels = sign_pattern(value.weights, direction)
                starts.append((tracker.run(name, pixels), name, pixels))
    for kind in ("vertical", "horizontal", "diagonal", "corner"):
        for at in range(1, 31 if kind == "diagonal" else 16):
            tracker.run("step %s %d" % (kind, at), tiles.step(kind, at))
            tracker.run("step %s %d inverted" % (kind, at), tiles.step(kind, at, tiles.FULL, 0))
    for period in (1, 2, 4, 8):
        for phase in (0, 1):
            tracker.run("checkerboard %d" % period, tiles.checkerboard(period, phase=phase))
        for vertical in (True, False):
            tracker.run("stripes %d" % period, tiles.stripes(period, vertical))
            tracker.run("stripes %d inverted" % period, tiles.stripes(period, vertical, tiles.FULL, 0))
    for value in (0, 4095):
        tracker.run("flat %d" % value, tiles.flat(value))
    rng = random.Random(3003)
    for _ in range(args.random):
        tracker.run("noise", tiles.noise(rng))
        tracker.run("random extremes", [[rng.choice((0, 4095)) for _ in range(16)] for _ in range(16)])
    starts.sort(key=lambda entry: -entry[0])
    for _, name, pixels in starts[:3]:
        climb(tracker, name, pixels)

    print("Search over %d tiles" % tracker.tiles)
    print("  largest stored value  %6d (%s)" % tracker.stored)
    print("  largest buffer value  %6d (%s)" % tracker.buffer)

    failed = False
    bound = max(max(-low, high) for _, values in stored for low, high in (v.range() for _, _, v in values))
    if tracker.stored[0] > limit:
        print("FAIL: a tile stores %d, beyond %d bits" % (tracker.stored[0], args.bits))
        failed = True
    if bound > limit:
        print("FAIL: the bound on stored values, %.1f, is beyond %d bits" % (bound, args.bits))
        failed = True
    if tracker.stored[0] > bound or tracker.buffer[0] > largest["step"]:
        print("FAIL: a tile exceeds the bound, so the bound is wrong")
        failed = True
    if not failed:
        print("PASS: every stored value fits %d bits" % args.bits)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
