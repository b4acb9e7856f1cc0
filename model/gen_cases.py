#!/usr/bin/env python3
"""Writes the lane and chip test cases into tests/cases."""

import argparse
import os
import random
import sys

import tiles
import wic_model as model
import wic_timing as timing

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


def lane_bounds():
    """Sign-pattern tiles that drive the lifting buffer and the stored values to their extremes."""
    import check_range

    _, stored = check_range.bound_all()
    ranked = []
    for stage, values in stored:
        for y, x, value in values:
            for direction in (1, -1):
                pixels = check_range.sign_pattern(value.weights, direction)
                tracker = check_range.Tracker()
                tracker.run("", pixels)
                label = "%s (%d, %d) %s" % (stage, y, x, "max" if direction > 0 else "min")
                ranked.append((tracker.buffer[0], tracker.stored[0], label, pixels))
    chosen = []
    seen = set()
    for key in (0, 1):
        for entry in sorted(ranked, key=lambda item: -item[key]):
            tile = tuple(map(tuple, entry[3]))
            if tile in seen:
                continue
            seen.add(tile)
            chosen.append(("extreme %s, buffer %d, stored %d" % (entry[2], entry[0], entry[1]), entry[3], 248))
            if len(chosen) >= 8 * (key + 1):
                break

    # Detail words at their largest
    # A level-1 or level-2 coefficient is final after its own level's column pass. Its
    # largest magnitude reaches bit 13, so each detail word gets the tile that drives its
    # biggest coefficient there, and the D and L tables see bit 13 under every node.
    finals = []
    for stage, values in stored:
        if stage == "level 1 columns":
            finals += [(y, x, value) for y, x, value in values if y >= 8 or x >= 8]
        elif stage == "level 2 columns":
            finals += [(y, x, value) for y, x, value in values if y >= 4 or x >= 4]
    best = {}
    for y, x, value in finals:
        for direction in (1, -1):
            pixels = check_range.sign_pattern(value.weights, direction)
            index = model.ADDRESS[y][x]
            magnitude = abs(model.tile_coefficients(pixels)[index])
            if magnitude > best.get(index // 4, (0,))[0]:
                best[index // 4] = (magnitude, y, x, pixels)
    for word in sorted(best):
        magnitude, y, x, pixels = best[word]
        tile = tuple(map(tuple, pixels))
        if tile in seen:
            continue
        seen.add(tile)
        chosen.append(("word %d at its largest, %d at (%d, %d)" % (word, magnitude, y, x), pixels, 248))
    return chosen


def lane_drain():
    """The densest coding at every budget that ends inside a word."""
    return [("checkerboard 1", tiles.checkerboard(1), budget) for budget in range(17, 248) if budget % 4]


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


# Chip cases

# SPI writes are fitted at the faster camera, whose lines are shorter
PIX_NS = timing.PIXEL * min(timing.SPEED_GRADES)
SPI_NS = 8000


def frame(width, budget, height, tile_at, gap=1, blank=0, reset_line=None, write=0, check=None):
    """A scenario frame; tile_at(strip, column) gives the 16x16 pixels of each tile.

    check is None or (line, value): TILE_CHECK is written before the frame
    (line None) or in the middle of that line.
    """
    columns = 16 * (width + 1)
    lines = []
    for strip in range((height + 15) // 16):
        tiles_of_strip = [tile_at(strip, column) for column in range(width + 1)]
        for row in range(16):
            if 16 * strip + row < height:
                lines.append([p for pixels in tiles_of_strip for p in pixels[row]])
    assert all(len(line) == columns for line in lines)
    return {"width": width, "budget": budget, "height": height, "gap": gap, "blank": blank,
            "reset_line": reset_line, "write": write, "check": check, "lines": lines}


def spi_lines(width, gap):
    """Blanking lines that leave time for the SPI writes between frames."""
    line_ns = (16 * (width + 1) + gap) * PIX_NS
    return int(-(-SPI_NS // line_ns))


def timing_frames(frames):
    return [timing.Frame(f["width"] + 1, f["height"], f["gap"], f["blank"], f["reset_line"]) for f in frames]


def overrun(frames):
    """The first strip that overruns at either core clock, or None."""
    for sys_ns in timing.SPEED_GRADES:
        found = timing.overruns(timing_frames(frames), blank_width="min", sys_ns=sys_ns)
        if found:
            return sys_ns, found[0]
    return None


def least_blanking(frames):
    """Raise each frame's blanking until no strip overruns at the worst lane time, at both core clocks."""
    for index in range(len(frames) - 1):
        while overrun(frames[:index + 2]):
            frames[index]["blank"] += 1
    return frames


def trailer_frames(frames):
    """For each frame, whether any of its strips is opened with TILE_CHECK set."""
    value = 0
    found = []
    for f in frames:
        check = f.get("check")
        if check is None:
            found.append(bool(value))
        elif check[0] is None:
            value = check[1]
            found.append(bool(value))
        else:
            later = 16 * (check[0] // 16 + 1) < f["height"]
            found.append(bool(value) or bool(check[1] and later))
            value = check[1]
    return found


def least_gap(f, trailer):
    words = timing.tile_words(model.clamp_budget(f["budget"]), trailer)
    return max(timing.line_gap(f["width"] + 1, sys_ns, words) for sys_ns in timing.SPEED_GRADES)


def line_gaps(frames):
    """Raise the line gap of each frame with the trailer and a budget above 244 to W/64."""
    for f, trailer in zip(frames, trailer_frames(frames)):
        f["gap"] = max(f["gap"], least_gap(f, trailer))
    return frames


def mixed_tile(rng):
    def tile_at(strip, column):
        return tiles.adversarial(rng)[1] if rng.random() < 0.6 else tiles.random_content(rng)
    return tile_at


def case_workload():
    rng = random.Random(6006)
    return [frame(63, 248, 32, mixed_tile(rng), gap=2)]


def case_frames():
    rng = random.Random(7007)
    content = mixed_tile(rng)
    return [
        frame(4, 200, 48, content, blank=0),
        frame(4, 200, 40, content, blank=8),
        frame(4, 5, 20, content, blank=12, write=1),
        frame(4, 255, 16, content, blank=0, write=1),
    ]


def case_config():
    rng = random.Random(8008)
    content = mixed_tile(rng)
    frames = [
        frame(15, 248, 32, content),
        frame(7, 16, 32, content, write=1),
        frame(3, 77, 32, content, write=1),
        frame(15, 200, 32, content, write=1),
    ]
    for index in range(len(frames) - 1):
        shorter = min(frames[index:index + 2], key=lambda f: 16 * f["width"] + f["gap"])
        frames[index]["blank"] = spi_lines(shorter["width"], shorter["gap"])
    return least_blanking(frames)


def case_pixreset():
    rng = random.Random(9009)
    content = mixed_tile(rng)
    return [
        frame(3, 248, 48, content, blank=0),
        frame(3, 248, 48, content, blank=spi_lines(3, 1), reset_line=20),
        frame(3, 248, 32, content),
    ]


def lis_tail_tile():
    """Level-1 detail of 150 to 250 everywhere but word 43, which holds 3 to 9.

    Every other node leaves the LIS at plane 7, so from plane 6 down each LIS
    pass starts at node 43.
    """
    rng = random.Random(4343)
    coef = [0] * 256
    for i in range(64, 256):
        coef[i] = rng.choice((-1, 1)) * rng.randint(150, 250)
    for i in range(172, 176):
        coef[i] = rng.choice((-1, 1)) * rng.randint(3, 9)
    pixels = model.coefficients_to_pixels(coef)
    assert pixels is not None
    return pixels


def case_directed():
    rng = random.Random(1010)
    directed = dict(tiles.directed())
    first = ["LIS pass from node 43", "lone 13 at LL3", "lone 9 at LL3", "lone 13 in HH1", "lone 9 in HH1",
             "split at the top plane", "HL2 only", "all zero", "full budget, complete, 1984 bits",
             "noise", "checkerboard", "one bright pixel"]
    cheap = ["lone 13 in HH1", "split at the top plane", "full budget, complete, padded", "one bright pixel"]
    last = ["full budget, complete, padded", "flat 3000", "flat 0", "flat 4095",
            "one bright pixel", "lone -13 in HL2", "noise", "checkerboard"]
    directed["noise"] = tiles.noise(rng)
    directed["checkerboard"] = tiles.checkerboard(1)
    directed["LIS pass from node 43"] = lis_tail_tile()

    def tile_at(names):
        return lambda strip, column: directed[names[4 * strip + column]]
    return [
        frame(3, 248, 48, tile_at(first), blank=spi_lines(3, 1)),
        frame(3, 16, 16, tile_at(cheap), blank=spi_lines(3, 1), write=1),
        frame(3, 248, 32, tile_at(last), write=1),
    ]


def case_mixed():
    rng = random.Random(1111)

    def tile_at(strip, column):
        return tiles.noise(rng) if (strip + column) % 2 == 0 else tiles.flat(rng.randint(0, 4095))
    return [frame(7, 248, 32, tile_at), frame(7, 248, 16, tile_at)]


def case_stall():
    """Eight tiles a strip of dense and sparse content at budget 220.

    Here lane 2 pushes a second word while headers and other lanes keep the
    packer busy, and its payload FIFO keeps that word (bit 18 set) through a
    cycle in which the packer takes neither. Few draws line the lanes up like
    this, and this seed is kept because it does.

    Strip 3's tile 2 is then a fixed checkerboard instead of its draw. Lane 2
    codes it while lane 3 ends its tile and lane 1 and two headers hold the
    packer for seven cycles, and its LIS pass at the plane where the
    checkerboard's detail becomes significant gives 9-bit chunks in a row,
    so its three-word payload FIFO fills while coding (rtl/lane/lane_pack.sv).
    """
    rng = random.Random(5113)

    def tile_at(strip, column):
        drawn = drawn_tile(strip, column)
        if (strip, column) == (3, 2):
            return tiles.checkerboard(1, 1723, 2928, 0)
        return drawn

    def drawn_tile(strip, column):
        kind = rng.random()
        low = rng.randint(0, 1800)
        high = rng.randint(low + 200, tiles.FULL)
        if kind < 0.4:
            return tiles.checkerboard(rng.choice((1, 1, 2)), low, high, rng.randint(0, 1))
        if kind < 0.55:
            return tiles.stripes(1, rng.random() < 0.5, low, high)
        if kind < 0.75:
            return tiles.noise(rng, low, high)
        if kind < 0.85:
            return tiles.flat(rng.randint(0, tiles.FULL))
        return tiles.adversarial(rng)[1]
    return [frame(7, 220, 64, tile_at, gap=2)]


def check_word(check):
    """Frame word 7: bit 15 a TILE_CHECK write, bit 14 its value, bits 13-0 its line (0x3FFF before the frame)."""
    if check is None:
        return 0
    line, value = check
    return 0x8000 | (value << 14) | (0x3FFF if line is None else line)


def chip_case(name, frames):
    found = overrun(frames)
    if found:
        raise SystemExit("%s: frame %d strip %d overruns at %.3f ns" % (name, found[1].frame, found[1].number, found[0]))
    for index, (f, trailer) in enumerate(zip(frames, trailer_frames(frames))):
        if f["gap"] < least_gap(f, trailer):
            raise SystemExit("%s: frame %d has a line gap of %d, under %d" % (name, index, f["gap"], least_gap(f, trailer)))
    words, coded, _ = model.run_scenario(frames)
    for tile in coded:
        problems = model.check_decoded(tile.coef, tile.words, tile.bytes, tile.plane, tile.complete)
        if problems:
            raise SystemExit("%s, frame %d strip %d tile %d: %s" % (name, tile.frame, tile.strip, tile.column, problems[0]))
    received = model.split_stream(words)
    failed = [t for t in received if t.failed]
    if failed or len(received) != len(coded):
        raise SystemExit("%s: the stream splits into %d tiles for %d coded, %d failing"
                         % (name, len(received), len(coded), len(failed)))
    lengths = [len(t.words) for t in received]
    described = [len(frames), len(coded), len(words), 0]
    for f in frames:
        reset = 0xFFFF if f["reset_line"] is None else f["reset_line"]
        described += [f["width"], f["budget"], f["height"], f["gap"], f["blank"], reset, f["write"],
                      check_word(f.get("check"))]
    pixels = [p for f in frames for line in f["lines"] for p in line]
    write_hex(os.path.join(CASES, "%s.frames.hex" % name), described, 4)
    write_hex(os.path.join(CASES, "%s.pix.hex" % name), pixels, 3)
    write_hex(os.path.join(CASES, "%s.tiles.hex" % name), words, 8)
    trailers = sum(t.check for t in received)
    print("%s: %d frames, %d tiles, %d words, %d pixels, blanking %s, line gaps %s, %s"
          % (name, len(frames), len(coded), len(words), len(pixels), [f["blank"] for f in frames],
             [f["gap"] for f in frames],
             "%d trailers, tiles of %d to %d words" % (trailers, min(lengths), max(lengths)) if trailers
             else "no trailer"))


def case_fastpix():
    rng = random.Random(1212)
    return [frame(0, 248, 48, mixed_tile(rng), gap=16)]


# Tile check cases

def checked(frames, value=1):
    """The frames with TILE_CHECK written before the first one."""
    frames[0]["check"] = (None, value)
    return line_gaps(frames)


def case_lnkreset():
    """Noise and flat tiles as in case mixed, six frames of two strips, for two dozen link resets."""
    rng = random.Random(1313)

    def tile_at(strip, column):
        return tiles.noise(rng) if (strip + column) % 2 == 0 else tiles.flat(rng.randint(0, 4095))
    return [frame(7, 248, 32, tile_at) for _ in range(6)]


def case_switch():
    """The directed frames with TILE_CHECK written in the middle of a strip of each frame, then
    five one-line frames of one tile with TILE_CHECK alternating.

    Strips from frame 0 strip 1 to frame 1 strip 0 carry the trailer, then
    frame 2 strip 1 again, so each write takes effect at the next strip opened,
    in the same frame or the next one. The one-line strips close a few hundred
    cycles apart, so each is granted while the lanes still code the strips
    before it, and a header must take its flag from its own tile's strip.
    """
    frames = case_directed()
    for f, value in zip(frames, (1, 0, 1)):
        f["check"] = (8, value)
    rng = random.Random(1414)
    for index in range(5):
        frames.append(frame(0, 248, 1, lambda strip, column: tiles.noise(rng), blank=spi_lines(0, 1),
                            write=int(index == 0), check=(None, index % 2)))
    # A blank line lasts as long as a line of the next frame, here one tile wide
    frames[2]["blank"] = spi_lines(0, 1)
    frames[-1]["blank"] = 0
    return least_blanking(line_gaps(frames))


CHIP_CASES = {
    "workload": case_workload,
    "frames": case_frames,
    "config": case_config,
    "pixreset": case_pixreset,
    "directed": case_directed,
    "mixed": case_mixed,
    "fastpix": case_fastpix,
    "stall": case_stall,
    "crc_workload": lambda: checked(case_workload()),
    "crc_frames": lambda: checked(case_frames()),
    "crc_pixreset": lambda: checked(case_pixreset()),
    "crc_mixed": lambda: checked(case_mixed()),
    "crc_lnkreset": lambda: checked(case_lnkreset()),
    "crc_switch": case_switch,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", help="generate only this case")
    parser.add_argument("--out", help="folder to write into (tests/cases)")
    args = parser.parse_args()
    global CASES
    if args.out:
        CASES = args.out
    os.makedirs(CASES, exist_ok=True)
    lanes = {"basic": lane_basic, "budget": lane_budget, "bounds": lane_bounds, "drain": lane_drain}
    for name, make in lanes.items():
        if args.only in (None, "lane_" + name):
            lane_case(name, make())
    for name, make in CHIP_CASES.items():
        if args.only in (None, name):
            chip_case(name, make())
    return 0


if __name__ == "__main__":
    sys.exit(main())
