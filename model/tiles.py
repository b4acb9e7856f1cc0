"""Test tiles: pixel patterns, adversarial content and directed coefficient tiles."""

import random

import wic_model as model

FULL = 4095


def flat(value):
    return [[value] * 16 for _ in range(16)]


def noise(rng, low=0, high=FULL):
    return [[rng.randint(low, high) for _ in range(16)] for _ in range(16)]


def checkerboard(period, low=0, high=FULL, phase=0):
    return [[high if ((x // period + y // period + phase) & 1) else low for x in range(16)] for y in range(16)]


def stripes(period, vertical, low=0, high=FULL):
    return [[high if (((x if vertical else y) // period) & 1) else low for x in range(16)] for y in range(16)]


def step(kind, at, low=0, high=FULL):
    def value(y, x):
        if kind == "vertical":
            on = x >= at
        elif kind == "horizontal":
            on = y >= at
        elif kind == "diagonal":
            on = x + y >= at
        else:
            on = x >= at and y >= at
        return high if on else low
    return [[value(y, x) for x in range(16)] for y in range(16)]


def bright(y, x, background=0, level=FULL):
    pixels = flat(background)
    pixels[y][x] = level
    return pixels


def gradient(rng):
    base = rng.randint(0, FULL)
    gy = rng.uniform(-120, 120)
    gx = rng.uniform(-120, 120)
    return [[min(FULL, max(0, int(base + gy * y + gx * x))) for x in range(16)] for y in range(16)]


def textured(rng):
    """Smooth gradient plus noise of random amplitude."""
    amplitude = rng.choice((2, 8, 40, 200, 900))
    pixels = gradient(rng)
    return [[min(FULL, max(0, p + rng.randint(-amplitude, amplitude))) for p in row] for row in pixels]


def blobs(rng):
    pixels = flat(rng.randint(0, FULL))
    for _ in range(rng.randint(1, 4)):
        cy, cx = rng.randrange(16), rng.randrange(16)
        radius = rng.randint(1, 6)
        level = rng.randint(0, FULL)
        for y in range(16):
            for x in range(16):
                if (y - cy) ** 2 + (x - cx) ** 2 <= radius * radius:
                    pixels[y][x] = level
    return pixels


def random_content(rng):
    maker = rng.choice((noise, textured, blobs, gradient))
    return maker(rng)


def adversarial(rng):
    """One tile of the mixed adversarial workload, with its kind."""
    kind = rng.choice(("noise", "checkerboard", "step", "bright", "random"))
    if kind == "noise":
        return kind, noise(rng)
    if kind == "checkerboard":
        period = rng.choice((1, 1, 2, 4, 8))
        if rng.random() < 0.3:
            return kind, stripes(period, rng.random() < 0.5)
        return kind, checkerboard(period, phase=rng.randint(0, 1))
    if kind == "step":
        low, high = (0, FULL) if rng.random() < 0.5 else (FULL, 0)
        return kind, step(rng.choice(("vertical", "horizontal", "diagonal", "corner")), rng.randint(1, 15), low, high)
    if kind == "bright":
        pixels = bright(rng.randrange(16), rng.randrange(16), background=rng.choice((0, 0, 1000, 2048)))
        for _ in range(rng.randint(0, 3)):
            pixels[rng.randrange(16)][rng.randrange(16)] = FULL
        return kind, pixels
    return kind, random_content(rng)


# Directed coefficient tiles

def from_coefficients(coef):
    pixels = model.coefficients_to_pixels(coef)
    if pixels is None:
        raise ValueError("coefficient tile has no 12-bit pixel tile")
    return pixels


def lone(index, value):
    coef = [0] * 256
    coef[index] = value
    return from_coefficients(coef)


def top_plane_split():
    """Largest magnitudes in level 1, under small roots, so nodes split at plane N."""
    coef = [0] * 256
    coef[model.ADDRESS[2][9]] = 1500
    coef[model.ADDRESS[12][3]] = -1210
    coef[model.ADDRESS[14][13]] = 1100
    coef[model.ADDRESS[5][6]] = -300
    coef[model.ADDRESS[0][0]] = 40
    coef[model.ADDRESS[1][1]] = -25
    return from_coefficients(coef)


def level2_only(rng):
    """Energy in HL2 (rows 0-3, columns 4-7) and nowhere else."""
    coef = [0] * 256
    for y in range(4):
        for x in range(4, 8):
            coef[model.ADDRESS[y][x]] = rng.randint(-400, 400)
    return from_coefficients(coef)


def full_budget(rng, target_low, target_high, budget=248):
    """A tile whose complete coding takes target_low..target_high bits."""
    coef = [0] * 256
    places = list(range(4, 256))
    while True:
        i = rng.choice(places)
        old = coef[i]
        coef[i] = rng.choice((-1, 1)) * int(2 ** rng.uniform(0, 9))
        bits = model.encode(coef, budget).full_bits
        if target_low <= bits <= target_high:
            pixels = model.coefficients_to_pixels(coef)
            if pixels is not None:
                return pixels
        if bits > target_high:
            coef[i] = old


def directed(seed=7):
    """(name, pixels) of the directed tiles."""
    rng = random.Random(seed)
    return [
        ("lone 13 at LL3", lone(0, 13)),
        ("lone 9 at LL3", lone(0, 9)),
        ("lone 13 in HH1", lone(255, 13)),
        ("lone 9 in HH1", lone(255, 9)),
        ("lone -13 in HL2", lone(model.ADDRESS[1][6], -13)),
        ("split at the top plane", top_plane_split()),
        ("HL2 only", level2_only(rng)),
        ("all zero", flat(2048)),
        ("flat 3000", flat(3000)),
        ("flat 0", flat(0)),
        ("flat 4095", flat(FULL)),
        ("one bright pixel", bright(6, 9)),
        ("full budget, complete, padded", full_budget(rng, 1977, 1983)),
        ("full budget, complete, 1984 bits", full_budget(rng, 1984, 1984)),
    ]
