#!/usr/bin/env python3
"""Reads the case files back as a testbench would and checks them against their own scenario."""

import argparse
import glob
import os
import sys

import wic_model as model
import wic_timing as timing

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

# Room for WIDTH, BUDGET and TILE_CHECK over SPI at 10 MHz
SPI_NS = 8000


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip()]


def crc_bytes(data):
    """CRC-32/MPEG-2 byte by byte, apart from the model's nibble-wise one."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7 if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
    return crc


def word_bytes(words):
    return [(word >> shift) & 0xFF for word in words for shift in (24, 16, 8, 0)]


def expected_tiles(frames_file, pixels):
    # cut straight from the frame pixels, so that the model's strip writer is not used
    count = frames_file[0]
    position = 0
    tile_check = 0
    for index in range(count):
        width, budget, height, _, _, reset, _, write = frames_file[4 + 8 * index:12 + 8 * index]
        # a TILE_CHECK write before the frame, or in the middle of a line, counts from the next strip opened
        before, check_line = tile_check, None
        if write & 0x8000:
            if write & 0x3FFF == 0x3FFF:
                before = tile_check = (write >> 14) & 1
            else:
                check_line = write & 0x3FFF
                tile_check = (write >> 14) & 1
        columns = 16 * (width + 1)
        lines = [pixels[position + columns * y:position + columns * (y + 1)] for y in range(height)]
        position += columns * height
        strips = (height + 15) // 16
        for strip in range(strips):
            if reset != 0xFFFF and 16 * (strip + 1) > reset:
                break
            rows = min(16, height - 16 * strip)
            last = int(reset == 0xFFFF and strip == strips - 1)
            for column in range(width + 1):
                tile = [lines[16 * strip + min(r, rows - 1)][16 * column:16 * column + 16] for r in range(16)]
                check = before if check_line is None or 16 * strip <= check_line else tile_check
                yield {"frame": index & 0xFF, "strip": strip, "column": column, "last": int(last and column == width),
                       "budget": model.clamp_budget(budget), "check": check, "pixels": tile}
    if position != len(pixels):
        raise ValueError("pixel file holds %d pixels, the frames %d" % (len(pixels), position))


def check_tile(problems, where, pixels, budget, plane, nbytes, payload):
    coef = model.tile_coefficients(pixels)
    if plane != model.top_plane([abs(c) for c in coef]):
        problems.append("%s: plane %d, expected %d" % (where, plane, model.top_plane([abs(c) for c in coef])))
    if not 1 <= nbytes <= budget:
        problems.append("%s: %d bytes outside 1..%d" % (where, nbytes, budget))
    found = model.check_decoded(coef, payload, nbytes, plane)
    decoded = model.decode(payload, nbytes, plane)
    if not decoded.complete and nbytes != budget:
        problems.append("%s: coding stopped short of the budget" % where)
    problems.extend("%s: %s" % (where, text) for text in found[:1])


def check_chip(name, plant, plant_blanking=False):
    frames_file = read_hex(os.path.join(CASES, name + ".frames.hex"))
    problems = check_blanking(name, frames_file, plant_blanking)
    pixels = read_hex(os.path.join(CASES, name + ".pix.hex"))
    stream = read_hex(os.path.join(CASES, name + ".tiles.hex"))
    if plant:
        stream[len(stream) // 2] ^= 1 << 7
    if any(p > 0xFFF for p in pixels):
        problems.append("a pixel is wider than 12 bits")
    tiles = list(expected_tiles(frames_file, pixels))
    if frames_file[1] != len(tiles) or frames_file[2] != len(stream):
        problems.append("counts %d tiles, %d words; expected %d tiles, file %d words"
                        % (frames_file[1], frames_file[2], len(tiles), len(stream)))
    position = 0
    for number, tile in enumerate(tiles):
        where = "%s tile %d" % (name, number)
        if position + 2 > len(stream):
            problems.append("%s: stream ends early" % where)
            break
        word0, word1 = stream[position:position + 2]
        nbytes = (word1 >> 8) & 0xFF
        check = 0
        for shift in (24, 16, 8, 0):
            check ^= (word0 >> shift) & 0xFF
        for shift in (24, 16, 8):
            check ^= (word1 >> shift) & 0xFF
        fields = {"sync": word0 >> 16, "frame": (word0 >> 8) & 0xFF, "strip": word0 & 0xFF,
                  "column": word1 >> 24, "zero": (word1 >> 18) & 3, "check": (word1 >> 17) & 1,
                  "last": (word1 >> 16) & 1, "header check": word1 & 0xFF}
        wanted = dict(tile, sync=model.SYNC, zero=0, **{"header check": check})
        for key, value in fields.items():
            if value != wanted[key]:
                problems.append("%s: %s is %d, expected %d" % (where, key, value, wanted[key]))
        payload = stream[position + 2:position + 2 + (nbytes + 3) // 4]
        check_tile(problems, where, tile["pixels"], tile["budget"], (word1 >> 20) & 0xF, nbytes, payload)
        length = 2 + (nbytes + 3) // 4
        if tile["check"]:
            sent = stream[position:position + length + 1]
            if len(sent) <= length or crc_bytes(word_bytes(sent[:length])) != sent[length]:
                problems.append("%s: trailer is not the CRC of the tile" % where)
            length += 1
        position += length
    if position != len(stream):
        problems.append("%s: %d words left after the last tile" % (name, len(stream) - position))
    return len(tiles), problems


def frame_fields(frames_file):
    count = frames_file[0]
    names = ("width", "budget", "height", "gap", "blank", "reset", "write", "check")
    return [dict(zip(names, frames_file[4 + 8 * index:12 + 8 * index])) for index in range(count)]


def trailers(frames):
    """For each frame, whether a strip of it is opened with TILE_CHECK set."""
    value = 0
    found = []
    for f in frames:
        on = value
        if f["check"] & 0x8000:
            line = f["check"] & 0x3FFF
            if line == 0x3FFF:
                on = value = (f["check"] >> 14) & 1
            else:
                value = (f["check"] >> 14) & 1
                on = on or (value and 16 * (line // 16 + 1) < f["height"])
        found.append(bool(on))
    return found


def check_blanking(name, frames_file, plant):
    """Line gaps, SPI room and overrun at both core clocks, with blank lines as the bench plays them."""
    problems = []
    frames = frame_fields(frames_file)
    if plant:
        for f in frames:
            f["blank"] = max(0, f["blank"] - 1)
            f["gap"] = max(1, f["gap"] - 1) if f["gap"] > 1 else f["gap"]
    for index, (f, trailer) in enumerate(zip(frames, trailers(frames))):
        words = timing.tile_words(model.clamp_budget(f["budget"]), trailer)
        for sys_ns in timing.SPEED_GRADES:
            least = timing.line_gap(f["width"] + 1, sys_ns, words)
            if f["gap"] < least:
                problems.append("%s frame %d: line gap %d under %d at %.3f ns with %d-word tiles"
                                % (name, index, f["gap"], least, sys_ns, words))
        if index + 1 < len(frames):
            following = frames[index + 1]
            before = following["check"] & 0x8000 and following["check"] & 0x3FFF == 0x3FFF
            writes = following["write"] or before or f["reset"] != 0xFFFF
            line = 16 * (following["width"] + 1) + following["gap"]
            pixel_ns = timing.PIXEL * min(timing.SPEED_GRADES)
            if writes and f["blank"] * line * pixel_ns < SPI_NS:
                problems.append("%s frame %d: %d blank lines take %.0f ns at %.0f ns a pixel, under %d ns for SPI"
                                % (name, index, f["blank"], f["blank"] * line * pixel_ns, pixel_ns, SPI_NS))
    scenario = [timing.Frame(f["width"] + 1, f["height"], f["gap"], f["blank"],
                             None if f["reset"] == 0xFFFF else f["reset"]) for f in frames]
    for sys_ns in timing.SPEED_GRADES:
        found = timing.overruns(scenario, blank_width="min", sys_ns=sys_ns)
        if found:
            problems.append("%s: frame %d strip %d overruns at %.3f ns" % (name, found[0].frame, found[0].number, sys_ns))
    return problems


def check_lane(name, plant):
    problems = []
    count = read_hex(os.path.join(CASES, "lane_%s.count.hex" % name))[0]
    inputs = read_hex(os.path.join(CASES, "lane_%s.in.hex" % name))
    expected = read_hex(os.path.join(CASES, "lane_%s.exp.hex" % name))
    if plant:
        expected[len(expected) // 2] ^= 1 << 7
    position = 0
    for number in range(count):
        budget = inputs[65 * number] & 0xFF
        pixels = model.words_tile(inputs[65 * number + 1:65 * number + 65])
        if any(word & 0xF000F000F000F000 for word in inputs[65 * number + 1:65 * number + 65]):
            problems.append("lane_%s tile %d: strip word bits 15-12 of a pixel are not zero" % (name, number))
        status = expected[position]
        plane, nbytes = status >> 8, status & 0xFF
        payload = expected[position + 1:position + 1 + (nbytes + 3) // 4]
        check_tile(problems, "lane_%s tile %d" % (name, number), pixels, budget, plane, nbytes, payload)
        position += 1 + (nbytes + 3) // 4
    if len(inputs) != 65 * count or position != len(expected):
        problems.append("lane_%s: file lengths do not match %d tiles" % (name, count))
    return count, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plant", action="store_true", help="flip one bit in the middle of each expected file")
    parser.add_argument("--plant-blanking", action="store_true",
                        help="take one line off every frame's blanking and one cycle off every line gap above 1")
    args = parser.parse_args()
    failed = False
    lanes = sorted(os.path.basename(p)[5:-10] for p in glob.glob(os.path.join(CASES, "lane_*.count.hex")))
    chips = sorted(os.path.basename(p)[:-11] for p in glob.glob(os.path.join(CASES, "*.frames.hex")))
    if not lanes or not chips:
        print("FAIL: no case files in %s" % CASES)
        return 1
    def chip(name, plant):
        return check_chip(name, plant, args.plant_blanking)

    for kind, names, checker in (("lane", lanes, check_lane), ("chip", chips, chip)):
        for name in names:
            count, problems = checker(name, args.plant)
            print("%s case %-10s %4d tiles, %s" % (kind, name, count, "%d problems" % len(problems) if problems else "ok"))
            for text in problems[:3]:
                print("  " + text)
            failed = failed or bool(problems)
    print("FAIL" if failed else "PASS: every case file agrees with its scenario, and every chip case keeps to the "
          "blanking rules at %s ns" % " and ".join(str(ns) for ns in timing.SPEED_GRADES))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
