#!/usr/bin/env python3
"""Checks the tile check: the CRC, the trailer of every tile, the decoder's check and the link figures."""

import argparse
import random
import sys

import gen_cases
import wic_model as model
import wic_timing as timing


def crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ model.CRC_POLY if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


TABLE = crc_table()


def crc_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ TABLE[(crc >> 24) ^ byte]
    return crc


def crc_nibbles(data):
    crc = model.CRC_INIT
    for byte in data:
        crc = model.crc_nibble(crc, byte >> 4)
        crc = model.crc_nibble(crc, byte & 0xF)
    return crc


def check_value(problems):
    data = b"123456789"
    nibbles = crc_nibbles(data)
    print("check value of \"123456789\": nibble-wise 0x%08X, byte-wise 0x%08X" % (nibbles, crc_bytes(data)))
    if nibbles != 0x0376E6E7:
        problems.append("the nibble-wise CRC of \"123456789\" is 0x%08X, not 0x0376E6E7" % nibbles)
    example = [0xA5C30000, 0x00520430, 0x9C400000]
    print("trailer of the interface document's example tile: 0x%08X" % model.crc_words(example))
    if model.crc_words(example) != 0x35882D0F:
        problems.append("the example tile's trailer is 0x%08X, not 0x35882D0F" % model.crc_words(example))
    rng = random.Random(1717)
    differ = 0
    for _ in range(2000):
        data = bytes(rng.randrange(256) for _ in range(rng.randrange(0, 261)))
        if crc_nibbles(data) != crc_bytes(data):
            differ += 1
    print("nibble-wise against byte-wise over 2,000 random strings: %d differ" % differ)
    if differ:
        problems.append("the nibble-wise CRC differs from the byte-wise one on %d strings" % differ)


def strip_trailers(words):
    """The stream as release 1.0 sends it: trailers dropped, bit 17 and the header check cleared."""
    plain = []
    for tile in model.split_stream(words):
        sent = list(tile.words)
        if tile.check:
            sent.pop()
            sent[1] &= ~model.TRAILER
            sent[1] ^= (model.TRAILER >> 16) & 0xFF
        plain.extend(sent)
    return plain


def check_stream(problems):
    frames = gen_cases.case_switch()
    words, coded, _ = model.run_scenario(frames)
    found = model.split_stream(words)
    failed = [t for t in found if t.failed]
    residue = [t for t in found if t.check and model.crc_words(t.words) != 0]
    lengths = [len(t.words) for t in found if t.check]
    print("switch case: %d tiles, %d with a trailer of %d to %d words, %d failing, %d with a residue"
          % (len(found), len(lengths), min(lengths), max(lengths), len(failed), len(residue)))
    if len(found) != len(coded) or failed or residue:
        problems.append("the switch case's stream does not pass its own check")
    flags = [(t.frame, t.strip, t.check) for t in found if t.column == 0]
    wanted = [(0, 0, 0), (0, 1, 1), (0, 2, 1), (1, 0, 1), (2, 0, 0), (2, 1, 1),
              (3, 0, 0), (4, 0, 1), (5, 0, 0), (6, 0, 1), (7, 0, 0)]
    if flags != wanted:
        problems.append("TILE_CHECK by strip is %s, expected %s" % (flags, wanted))

    for f in frames:
        f["check"] = None
    plain, _, _ = model.run_scenario(frames)
    print("switch case with TILE_CHECK at 0: %d words, %s the checked stream without its trailers"
          % (len(plain), "equal to" if plain == strip_trailers(words) else "differs from"))
    if plain != strip_trailers(words):
        problems.append("with TILE_CHECK at 0 the stream is not the checked one without its trailers")
    return words, found


def check_flips(problems, words, found):
    """Every single bit flipped in a tile fails exactly that tile, and the next two still pass."""
    chosen = [min(found, key=lambda t: len(t.words) if t.check else 99),
              max(found, key=lambda t: len(t.words) if t.check else 0)]
    for tile in chosen:
        index = found.index(tile)
        window = found[max(0, index - 1):index + 3]
        start = window[0].start
        end = window[-1].start + len(window[-1].words)
        part = words[start:end]
        wrong = 0
        for offset in range(tile.start - start, tile.start - start + len(tile.words)):
            for bit in range(32):
                flipped = list(part)
                flipped[offset] ^= 1 << bit
                seen = [(t.start + start, bool(t.failed)) for t in model.split_stream(flipped)]
                expected = [(t.start, t is tile) for t in window]
                if seen != expected:
                    wrong += 1
        print("frame %d strip %d column %d, %d words: %d single-bit flips, %d not failing that tile alone"
              % (tile.frame, tile.strip, tile.column, len(tile.words), 32 * len(tile.words), wrong))
        if wrong:
            problems.append("%d flips in a %d-word tile are not reported as that tile alone" % (wrong, len(tile.words)))


def check_link(problems):
    largest = 2 + (model.BUDGET_MAX + 3) // 4 + 1
    print("link load of the largest tile, without and with the trailer:")
    print("  core clock  pixel rate      tile period  words  link time  load    lnk_clk left  sys_clk  line gap")
    for sys_ns in timing.SPEED_GRADES:
        rate = 1e3 / (timing.PIXEL * sys_ns)
        tile_us = 256 / rate
        for words in (largest - 1, largest):
            link_us = words * 8 * timing.LNK_NS / 1000
            load = link_us / tile_us
            left = (tile_us - link_us) * 1000 / timing.LNK_NS
            cycles = timing.Timing(sys_ns=sys_ns, link_words=words).link_cycles
            gap = timing.line_gap(64, sys_ns, words)
            print("  %6.3f ns   %5.2f Mpixel/s  %5.2f us     %2d     %5.2f us   %5.1f%%  %4.0f          %4.0f     %s"
                  % (sys_ns, rate, tile_us, words, link_us, 100 * load, left, cycles, "W/64" if gap > 1 else "1"))
            if (load > 1) != (gap > 1):
                problems.append("at %.3f ns the link is %.1f%% busy with %d-word tiles, but the line gap rule is %d "
                                "at 1,024 columns" % (sys_ns, 100 * load, words, gap))
            if sys_ns == timing.SYS_NS and load >= 1:
                problems.append("the link is %.0f%% busy at %.3f ns" % (100 * load, sys_ns))
    if timing.LINK_WORDS != largest:
        problems.append("the timing model counts %d words a tile, the largest is %d" % (timing.LINK_WORDS, largest))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plant", choices=("init", "decoder", "link", "gap"),
                        help="start the CRC from 0, let the decoder take every trailer as good, run the link at 40 MHz, "
                             "or keep the line gap rule at one cycle")
    args = parser.parse_args()
    if args.plant == "init":
        model.CRC_INIT = 0
    elif args.plant == "link":
        timing.LNK_NS = 25.0
    elif args.plant == "gap":
        timing.line_gap = lambda tiles, sys_ns, link_words: 1
    elif args.plant == "decoder":
        split_stream = model.split_stream

        def blind(words):
            found = split_stream(words)
            for tile in found:
                if tile.failed == "trailer":
                    tile.failed = None
            return found
        model.split_stream = blind

    problems = []
    check_value(problems)
    words, found = check_stream(problems)
    check_flips(problems, words, found)
    check_link(problems)
    for text in problems:
        print("  " + text)
    print("FAIL" if problems else "PASS: the trailer, its check and the link figures hold")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
