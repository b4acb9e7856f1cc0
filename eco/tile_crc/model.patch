diff --git a/model/README.rst b/model/README.rst
index 32fd33f..cf4dd06 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -17,20 +17,22 @@ tile from its payload and its plane alone, and records for every coefficient
 the lowest plane that it knows.
 
 The chip part takes a scenario (frames with their WIDTH and BUDGET values,
-lines of pixels and pixel resets) and feeds the strip writer with pixel,
-line end, frame start and frame end entries. The writer opens, closes and
-discards strips as section 4 says, latches each strip's descriptor at its
-opening, and hands closed strips to read select, which pads them by
-repeating the last valid row. Every tile is coded and given its two header
-words. Which strips overrun is a matter of timing, so it is decided by a
-separate timing model, and the chip cases are chosen so that none does.
+lines of pixels, pixel resets and TILE_CHECK writes) and feeds the strip
+writer with pixel, line end, frame start and frame end entries. The writer
+opens, closes and discards strips as section 4 says, latches each strip's
+descriptor at its opening, TILE_CHECK included, and hands closed strips to
+read select, which pads them by repeating the last valid row. Every tile is
+coded and given its two header words, and a trailer word when its strip was
+opened with TILE_CHECK set. Which strips overrun is a matter of timing, so
+it is decided by a separate timing model, and the chip cases are chosen so
+that none does.
 
 ========================= ==================================================
 File                      Content
 ========================= ==================================================
 ``wic_model.py``          wavelet and its inverse, interleaved layout, tree,
                           coder, decoder, lane, strip writer, read select,
-                          headers
+                          headers, trailer and the formatter's tile check
 ``tiles.py``              pixel patterns, adversarial tiles, directed tiles
                           built in the coefficient domain
 ``wic_timing.py``         timing model of the writer, read select, lanes and
@@ -43,6 +45,8 @@ File                      Content
 ``check_cycles.py``       lane cycle estimate within 4,096 cycles
 ``check_blanking.py``     the stated blanking avoids overrun at the full rate
 ``check_cases.py``        the case files agree with their own scenarios
+``check_trailer.py``      the trailer's CRC, the formatter's check and the
+                          link figures
 ========================= ==================================================
 
 Running
@@ -58,13 +62,15 @@ fails::
     python3 model/check_cycles.py
     python3 model/check_blanking.py
     python3 model/check_cases.py
+    python3 model/check_trailer.py
 
-``gen_cases.py`` takes about 11 s and each check 1 to 10 s. The files in
+``gen_cases.py`` takes about 13 s and each check 1 to 10 s. The files in
 tests/cases are written by ``gen_cases.py`` and must not be edited by hand;
 after a change to the model they are generated again and committed with it.
-``gen_cases.py`` decodes every tile it writes and runs every chip case
-through the timing model, and it stops with an error if a tile does not
-decode or a strip would overrun.
+``gen_cases.py`` decodes every tile it writes, splits every chip stream it
+writes with the formatter's check and runs every chip case through the
+timing model, and it stops with an error if a tile does not decode, a
+tile fails its check or a strip would overrun.
 
 Directed tiles are made in the coefficient domain. The integer lifting is
 exactly invertible, so the inverse wavelet of a chosen coefficient tile gives
@@ -175,7 +181,8 @@ Blanking
 
 ``check_blanking.py`` runs the timing model (one pixel per four sys_clk
 cycles, four lanes at 4,096 cycles a tile, one lane loading at a time, eight
-output slots, a 64-word tile on the link in 870 cycles). It covers widths of
+output slots, a 65-word tile, the largest with its trailer, on the link in
+884 cycles). It covers widths of
 1 to 64 tiles, line gaps of 1, 2 and 8, heights 1 to 48 and three frame
 sequences, each with read-port occupancies of 66 and 160 cycles a tile:
 8,640 scenarios. None overruns with (16 - H mod 16) mod 16 blanking lines,
@@ -200,6 +207,44 @@ the pixel reset rule of the case file format, checks every header field and
 the header check, decodes every payload and compares it with the tile's
 coefficients. It does not use the model's strip writer, read select or coder.
 
+Tile check
+~~~~~~~~~~
+
+The trailer is the CRC-32/MPEG-2 of every nibble that the tile sent before
+it (interface document, stream format). The model computes it a nibble at a
+time, most significant first, as the link sends it. ``split_stream`` is the
+formatter's side: it cuts a stream into tiles by their headers, checks each
+header and each trailer, and marks a tile that fails. After a bad header
+the length cannot be trusted, so it looks for the next word pair that
+forms a header whose check holds.
+
+``check_trailer.py`` checks the following:
+
+- The nibble-wise CRC of "123456789" is 0x0376E6E7, the interface
+  document's example tile gets the trailer 0x35882D0F, and over 2,000
+  random strings of up to 260 bytes the nibble-wise CRC equals a
+  table-driven byte-wise one.
+- The directed frames with TILE_CHECK written in the middle of a strip of
+  each frame (case crc_switch) split into their 24 tiles, all pass, every
+  tile with a trailer leaves a zero residue, and the trailer is on exactly
+  for the strips opened after each write. The same frames with TILE_CHECK
+  at 0 give the checked stream with its trailers taken out and bit 17
+  cleared, so the stream is release 1.0's.
+- Every single-bit flip in the smallest tile with a trailer (4 words) and
+  the largest (65 words), 2,208 flips in header, payload and trailer, fails
+  exactly that tile, and the two tiles after it still pass.
+- The largest tile is 2 + 62 + 1 = 65 words, 520 nibbles or 10.40 us on the
+  link, against the 12.05 us a tile that 21.25 Mpixel/s allows: 86%. The
+  timing model counts 65 words a tile.
+
+``check_cases.py`` reads the TILE_CHECK writes from the frames file, works
+out each strip's flag from the line of the write, and checks bit 17 and
+each trailer with a byte-wise CRC of its own.
+
+Release 1.0's cases come out of the generator unchanged, because with
+TILE_CHECK at 0 nothing in a tile changes and the timing model's longer
+link tile moves no blanking.
+
 Seen to fail
 ------------
 
@@ -218,4 +263,11 @@ line less)
 ``check_blanking.py --lane-cycles 3000``     one line less never overruns
 ``check_cases.py --plant`` (one bit flipped  every case reports a mismatch
 in each expected file)
+``check_cases.py`` with one bit of a trailer  crc_mixed tile 3: trailer is not the
+of crc_mixed.tiles.hex inverted by hand       CRC of the tile
+``check_trailer.py --plant init`` (the CRC    "123456789" gives 0x89A1897F, and the
+starts from 0)                               nibble-wise CRC differs from the
+                                             byte-wise one on 2,000 strings
+``check_trailer.py --plant decoder`` (the     64 flips of the 4-word tile and 2,016
+formatter ignores the trailer)               of the 65-word tile not reported
 ============================================ ==========================================
diff --git a/model/check_cases.py b/model/check_cases.py
index 17bd2e6..c0e9ab0 100644
--- a/model/check_cases.py
+++ b/model/check_cases.py
@@ -17,12 +17,35 @@ def read_hex(path):
         return [int(line, 16) for line in lines if line.strip()]
 
 
+def crc_bytes(data):
+    """CRC-32/MPEG-2 byte by byte, apart from the model's nibble-wise one."""
+    crc = 0xFFFFFFFF
+    for byte in data:
+        crc ^= byte << 24
+        for _ in range(8):
+            crc = ((crc << 1) ^ 0x04C11DB7 if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
+    return crc
+
+
+def word_bytes(words):
+    return [(word >> shift) & 0xFF for word in words for shift in (24, 16, 8, 0)]
+
+
 def expected_tiles(frames_file, pixels):
     # cut straight from the frame pixels, so that the model's strip writer is not used
     count = frames_file[0]
     position = 0
+    tile_check = 0
     for index in range(count):
-        width, budget, height, _, _, reset, _, _ = frames_file[4 + 8 * index:12 + 8 * index]
+        width, budget, height, _, _, reset, _, write = frames_file[4 + 8 * index:12 + 8 * index]
+        # a TILE_CHECK write before the frame, or in the middle of a line, counts from the next strip opened
+        before, check_line = tile_check, None
+        if write & 0x8000:
+            if write & 0x3FFF == 0x3FFF:
+                before = tile_check = (write >> 14) & 1
+            else:
+                check_line = write & 0x3FFF
+                tile_check = (write >> 14) & 1
         columns = 16 * (width + 1)
         lines = [pixels[position + columns * y:position + columns * (y + 1)] for y in range(height)]
         position += columns * height
@@ -34,8 +57,9 @@ def expected_tiles(frames_file, pixels):
             last = int(reset == 0xFFFF and strip == strips - 1)
             for column in range(width + 1):
                 tile = [lines[16 * strip + min(r, rows - 1)][16 * column:16 * column + 16] for r in range(16)]
+                check = before if check_line is None or 16 * strip <= check_line else tile_check
                 yield {"frame": index & 0xFF, "strip": strip, "column": column, "last": int(last and column == width),
-                       "budget": model.clamp_budget(budget), "pixels": tile}
+                       "budget": model.clamp_budget(budget), "check": check, "pixels": tile}
     if position != len(pixels):
         raise ValueError("pixel file holds %d pixels, the frames %d" % (len(pixels), position))
 
@@ -80,14 +104,21 @@ def check_chip(name, plant):
         for shift in (24, 16, 8):
             check ^= (word1 >> shift) & 0xFF
         fields = {"sync": word0 >> 16, "frame": (word0 >> 8) & 0xFF, "strip": word0 & 0xFF,
-                  "column": word1 >> 24, "zero": (word1 >> 17) & 7, "last": (word1 >> 16) & 1, "check": word1 & 0xFF}
-        wanted = dict(tile, sync=model.SYNC, zero=0, check=check)
+                  "column": word1 >> 24, "zero": (word1 >> 18) & 3, "check": (word1 >> 17) & 1,
+                  "last": (word1 >> 16) & 1, "header check": word1 & 0xFF}
+        wanted = dict(tile, sync=model.SYNC, zero=0, **{"header check": check})
         for key, value in fields.items():
             if value != wanted[key]:
                 problems.append("%s: %s is %d, expected %d" % (where, key, value, wanted[key]))
         payload = stream[position + 2:position + 2 + (nbytes + 3) // 4]
         check_tile(problems, where, tile["pixels"], tile["budget"], (word1 >> 20) & 0xF, nbytes, payload)
-        position += 2 + (nbytes + 3) // 4
+        length = 2 + (nbytes + 3) // 4
+        if tile["check"]:
+            sent = stream[position:position + length + 1]
+            if len(sent) <= length or crc_bytes(word_bytes(sent[:length])) != sent[length]:
+                problems.append("%s: trailer is not the CRC of the tile" % where)
+            length += 1
+        position += length
     if position != len(stream):
         problems.append("%s: %d words left after the last tile" % (name, len(stream) - position))
     return len(tiles), problems
diff --git a/model/check_trailer.py b/model/check_trailer.py
new file mode 100644
index 0000000..1bf94f1
--- /dev/null
+++ b/model/check_trailer.py
@@ -0,0 +1,173 @@
+#!/usr/bin/env python3
+"""Checks the tile check: the CRC, the trailer of every tile, the decoder's check and the link figures."""
+
+import argparse
+import random
+import sys
+
+import gen_cases
+import wic_model as model
+import wic_timing as timing
+
+PIXEL_RATE = 21.25e6
+
+
+def crc_table():
+    table = []
+    for byte in range(256):
+        crc = byte << 24
+        for _ in range(8):
+            crc = ((crc << 1) ^ model.CRC_POLY if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
+        table.append(crc)
+    return table
+
+
+TABLE = crc_table()
+
+
+def crc_bytes(data):
+    crc = 0xFFFFFFFF
+    for byte in data:
+        crc = ((crc << 8) & 0xFFFFFFFF) ^ TABLE[(crc >> 24) ^ byte]
+    return crc
+
+
+def crc_nibbles(data):
+    crc = model.CRC_INIT
+    for byte in data:
+        crc = model.crc_nibble(crc, byte >> 4)
+        crc = model.crc_nibble(crc, byte & 0xF)
+    return crc
+
+
+def check_value(problems):
+    data = b"123456789"
+    nibbles = crc_nibbles(data)
+    print("check value of \"123456789\": nibble-wise 0x%08X, byte-wise 0x%08X" % (nibbles, crc_bytes(data)))
+    if nibbles != 0x0376E6E7:
+        problems.append("the nibble-wise CRC of \"123456789\" is 0x%08X, not 0x0376E6E7" % nibbles)
+    example = [0xA5C30000, 0x00520430, 0x9C400000]
+    print("trailer of the interface document's example tile: 0x%08X" % model.crc_words(example))
+    if model.crc_words(example) != 0x35882D0F:
+        problems.append("the example tile's trailer is 0x%08X, not 0x35882D0F" % model.crc_words(example))
+    rng = random.Random(1717)
+    differ = 0
+    for _ in range(2000):
+        data = bytes(rng.randrange(256) for _ in range(rng.randrange(0, 261)))
+        if crc_nibbles(data) != crc_bytes(data):
+            differ += 1
+    print("nibble-wise against byte-wise over 2,000 random strings: %d differ" % differ)
+    if differ:
+        problems.append("the nibble-wise CRC differs from the byte-wise one on %d strings" % differ)
+
+
+def strip_trailers(words):
+    """The stream as release 1.0 sends it: trailers dropped, bit 17 and the header check cleared."""
+    plain = []
+    for tile in model.split_stream(words):
+        sent = list(tile.words)
+        if tile.check:
+            sent.pop()
+            sent[1] &= ~model.TRAILER
+            sent[1] ^= (model.TRAILER >> 16) & 0xFF
+        plain.extend(sent)
+    return plain
+
+
+def check_stream(problems):
+    frames = gen_cases.case_switch()
+    words, coded, _ = model.run_scenario(frames)
+    found = model.split_stream(words)
+    failed = [t for t in found if t.failed]
+    residue = [t for t in found if t.check and model.crc_words(t.words) != 0]
+    lengths = [len(t.words) for t in found if t.check]
+    print("switch case: %d tiles, %d with a trailer of %d to %d words, %d failing, %d with a residue"
+          % (len(found), len(lengths), min(lengths), max(lengths), len(failed), len(residue)))
+    if len(found) != len(coded) or failed or residue:
+        problems.append("the switch case's stream does not pass its own check")
+    flags = [(t.frame, t.strip, t.check) for t in found if t.column == 0]
+    wanted = [(0, 0, 0), (0, 1, 1), (0, 2, 1), (1, 0, 1), (2, 0, 0), (2, 1, 1),
+              (3, 0, 0), (4, 0, 1), (5, 0, 0), (6, 0, 1), (7, 0, 0)]
+    if flags != wanted:
+        problems.append("TILE_CHECK by strip is %s, expected %s" % (flags, wanted))
+
+    for f in frames:
+        f["check"] = None
+    plain, _, _ = model.run_scenario(frames)
+    print("switch case with TILE_CHECK at 0: %d words, %s the checked stream without its trailers"
+          % (len(plain), "equal to" if plain == strip_trailers(words) else "differs from"))
+    if plain != strip_trailers(words):
+        problems.append("with TILE_CHECK at 0 the stream is not the checked one without its trailers")
+    return words, found
+
+
+def check_flips(problems, words, found):
+    """Every single bit flipped in a tile fails exactly that tile, and the next two still pass."""
+    chosen = [min(found, key=lambda t: len(t.words) if t.check else 99),
+              max(found, key=lambda t: len(t.words) if t.check else 0)]
+    for tile in chosen:
+        index = found.index(tile)
+        window = found[max(0, index - 1):index + 3]
+        start = window[0].start
+        end = window[-1].start + len(window[-1].words)
+        part = words[start:end]
+        wrong = 0
+        for offset in range(tile.start - start, tile.start - start + len(tile.words)):
+            for bit in range(32):
+                flipped = list(part)
+                flipped[offset] ^= 1 << bit
+                seen = [(t.start + start, bool(t.failed)) for t in model.split_stream(flipped)]
+                expected = [(t.start, t is tile) for t in window]
+                if seen != expected:
+                    wrong += 1
+        print("frame %d strip %d column %d, %d words: %d single-bit flips, %d not failing that tile alone"
+              % (tile.frame, tile.strip, tile.column, len(tile.words), 32 * len(tile.words), wrong))
+        if wrong:
+            problems.append("%d flips in a %d-word tile are not reported as that tile alone" % (wrong, len(tile.words)))
+
+
+def check_link(problems):
+    largest = 2 + (model.BUDGET_MAX + 3) // 4 + 1
+    link_us = largest * 8 * timing.LNK_NS / 1000
+    tile_us = 256 / PIXEL_RATE * 1e6
+    load = link_us / tile_us
+    print("largest tile %d words, %d nibbles, %.2f us on the link against %.2f us a tile at 21.25 Mpixel/s: %.0f%%"
+          % (largest, 8 * largest, link_us, tile_us, 100 * load))
+    print("timing model: %d words a tile, %.0f sys_clk cycles" % (timing.LINK_WORDS, timing.Timing().link_cycles))
+    if timing.LINK_WORDS != largest:
+        problems.append("the timing model counts %d words a tile, the largest is %d" % (timing.LINK_WORDS, largest))
+    if load >= 1:
+        problems.append("the link is %.0f%% busy" % (100 * load))
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--plant", choices=("init", "decoder"),
+                        help="start the CRC from 0, or let the decoder take every trailer as good")
+    args = parser.parse_args()
+    if args.plant == "init":
+        model.CRC_INIT = 0
+    elif args.plant == "decoder":
+        split_stream = model.split_stream
+
+        def blind(words):
+            found = split_stream(words)
+            for tile in found:
+                if tile.failed == "trailer":
+                    tile.failed = None
+            return found
+        model.split_stream = blind
+
+    problems = []
+    check_value(problems)
+    words, found = check_stream(problems)
+    check_flips(problems, words, found)
+    check_link(problems)
+    for text in problems:
+        print("  " + text)
+    print("FAIL" if problems else "PASS: the trailer, its check and the link figures hold")
+    return 1 if problems else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 803d66f..938d4c8 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -142,8 +142,12 @@ PIX_NS = 47.058
 SPI_NS = 8000
 
 
-def frame(width, budget, height, tile_at, gap=1, blank=0, reset_line=None, write=0):
-    """A scenario frame; tile_at(strip, column) gives the 16x16 pixels of each tile."""
+def frame(width, budget, height, tile_at, gap=1, blank=0, reset_line=None, write=0, check=None):
+    """A scenario frame; tile_at(strip, column) gives the 16x16 pixels of each tile.
+
+    check is None or (line, value): TILE_CHECK is written before the frame
+    (line None) or in the middle of that line.
+    """
     columns = 16 * (width + 1)
     lines = []
     for strip in range((height + 15) // 16):
@@ -153,7 +157,7 @@ def frame(width, budget, height, tile_at, gap=1, blank=0, reset_line=None, write
                 lines.append([p for pixels in tiles_of_strip for p in pixels[row]])
     assert all(len(line) == columns for line in lines)
     return {"width": width, "budget": budget, "height": height, "gap": gap, "blank": blank,
-            "reset_line": reset_line, "write": write, "lines": lines}
+            "reset_line": reset_line, "write": write, "check": check, "lines": lines}
 
 
 def spi_lines(width, gap):
@@ -293,6 +297,14 @@ def case_stall():
     return [frame(7, 220, 64, tile_at, gap=2)]
 
 
+def check_word(check):
+    """Frame word 7: bit 15 a TILE_CHECK write, bit 14 its value, bits 13-0 its line (0x3FFF before the frame)."""
+    if check is None:
+        return 0
+    line, value = check
+    return 0x8000 | (value << 14) | (0x3FFF if line is None else line)
+
+
 def chip_case(name, frames):
     found = timing.overruns(timing_frames(frames), blank_width="min")
     if found:
@@ -302,16 +314,26 @@ def chip_case(name, frames):
         problems = model.check_decoded(tile.coef, tile.words, tile.bytes, tile.plane, tile.complete)
         if problems:
             raise SystemExit("%s, frame %d strip %d tile %d: %s" % (name, tile.frame, tile.strip, tile.column, problems[0]))
+    received = model.split_stream(words)
+    failed = [t for t in received if t.failed]
+    if failed or len(received) != len(coded):
+        raise SystemExit("%s: the stream splits into %d tiles for %d coded, %d failing"
+                         % (name, len(received), len(coded), len(failed)))
+    lengths = [len(t.words) for t in received]
     described = [len(frames), len(coded), len(words), 0]
     for f in frames:
         reset = 0xFFFF if f["reset_line"] is None else f["reset_line"]
-        described += [f["width"], f["budget"], f["height"], f["gap"], f["blank"], reset, f["write"], 0]
+        described += [f["width"], f["budget"], f["height"], f["gap"], f["blank"], reset, f["write"],
+                      check_word(f.get("check"))]
     pixels = [p for f in frames for line in f["lines"] for p in line]
     write_hex(os.path.join(CASES, "%s.frames.hex" % name), described, 4)
     write_hex(os.path.join(CASES, "%s.pix.hex" % name), pixels, 3)
     write_hex(os.path.join(CASES, "%s.tiles.hex" % name), words, 8)
-    print("%s: %d frames, %d tiles, %d words, %d pixels, blanking %s"
-          % (name, len(frames), len(coded), len(words), len(pixels), [f["blank"] for f in frames]))
+    trailers = sum(t.check for t in received)
+    print("%s: %d frames, %d tiles, %d words, %d pixels, blanking %s, %s"
+          % (name, len(frames), len(coded), len(words), len(pixels), [f["blank"] for f in frames],
+             "%d trailers, tiles of %d to %d words" % (trailers, min(lengths), max(lengths)) if trailers
+             else "no trailer"))
 
 
 def case_fastpix():
@@ -319,6 +341,45 @@ def case_fastpix():
     return [frame(0, 248, 48, mixed_tile(rng), gap=16)]
 
 
+# Tile check cases
+
+def checked(frames, value=1):
+    """The frames with TILE_CHECK written before the first one."""
+    frames[0]["check"] = (None, value)
+    return frames
+
+
+def case_lnkreset():
+    """Noise and flat tiles as in case mixed, six frames of two strips, for two dozen link resets."""
+    rng = random.Random(1313)
+
+    def tile_at(strip, column):
+        return tiles.noise(rng) if (strip + column) % 2 == 0 else tiles.flat(rng.randint(0, 4095))
+    return [frame(7, 248, 32, tile_at) for _ in range(6)]
+
+
+def case_switch():
+    """The directed frames with TILE_CHECK written in the middle of a strip of each frame, then
+    five one-line frames of one tile with TILE_CHECK alternating.
+
+    Strips from frame 0 strip 1 to frame 1 strip 0 carry the trailer, then
+    frame 2 strip 1 again, so each write takes effect at the next strip opened,
+    in the same frame or the next one. The one-line strips close a few hundred
+    cycles apart, so each is granted while the lanes still code the strips
+    before it, and a header must take its flag from its own tile's strip.
+    """
+    frames = case_directed()
+    for f, value in zip(frames, (1, 0, 1)):
+        f["check"] = (8, value)
+    rng = random.Random(1414)
+    for index in range(5):
+        frames.append(frame(0, 248, 1, lambda strip, column: tiles.noise(rng), blank=spi_lines(0, 1),
+                            write=int(index == 0), check=(None, index % 2)))
+    frames[2]["blank"] = spi_lines(3, 1)
+    frames[-1]["blank"] = 0
+    return least_blanking(frames)
+
+
 CHIP_CASES = {
     "workload": case_workload,
     "frames": case_frames,
@@ -328,6 +389,12 @@ CHIP_CASES = {
     "mixed": case_mixed,
     "fastpix": case_fastpix,
     "stall": case_stall,
+    "crc_workload": lambda: checked(case_workload()),
+    "crc_frames": lambda: checked(case_frames()),
+    "crc_pixreset": lambda: checked(case_pixreset()),
+    "crc_mixed": lambda: checked(case_mixed()),
+    "crc_lnkreset": lambda: checked(case_lnkreset()),
+    "crc_switch": case_switch,
 }
 
 
diff --git a/model/wic_model.py b/model/wic_model.py
index df42f86..422fa45 100644
--- a/model/wic_model.py
+++ b/model/wic_model.py
@@ -3,6 +3,7 @@
 TILE = 16
 WORDS_PER_TILE = 64
 SYNC = 0xA5C3
+TRAILER = 1 << 17
 BUDGET_MIN = 16
 BUDGET_MAX = 248
 LIS_A = 1
@@ -449,15 +450,97 @@ def check_decoded(coef, words, nbytes, plane, complete=None):
     return problems
 
 
+# Tile check
+
+CRC_POLY = 0x04C11DB7
+CRC_INIT = 0xFFFFFFFF
+
+
+def crc_nibble(crc, nibble):
+    crc ^= (nibble & 0xF) << 28
+    for _ in range(4):
+        crc = ((crc << 1) ^ CRC_POLY if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
+    return crc
+
+
+def crc_words(words, crc=CRC_INIT):
+    """CRC-32/MPEG-2 over the words' nibbles, most significant first, as the link sends them."""
+    for word in words:
+        for shift in range(28, -4, -4):
+            crc = crc_nibble(crc, word >> shift)
+    return crc
+
+
+class StreamTile:
+    pass
+
+
+def header_check_holds(word0, word1):
+    check = 0
+    for shift in (24, 16, 8, 0):
+        check ^= (word0 >> shift) & 0xFF
+    for shift in (24, 16, 8):
+        check ^= (word1 >> shift) & 0xFF
+    return (word0 >> 16) == SYNC and (word1 & 0xFF) == check
+
+
+def split_stream(words):
+    """Cuts a link stream into tiles and checks each one's header and trailer.
+
+    A tile fails when its header check or its trailer does not hold. After a
+    bad header the length cannot be trusted, so the next tile is looked for
+    at the next word that starts a header whose check holds.
+    """
+    found = []
+    position = 0
+    while position < len(words):
+        tile = StreamTile()
+        tile.start = position
+        tile.failed = None
+        word0 = words[position]
+        word1 = words[position + 1] if position + 1 < len(words) else 0
+        if position + 1 >= len(words) or not header_check_holds(word0, word1):
+            tile.failed = "header"
+            tile.words = []
+            found.append(tile)
+            position += 1
+            while position + 1 < len(words) and not header_check_holds(words[position], words[position + 1]):
+                position += 1
+            if position + 1 >= len(words):
+                break
+            continue
+        tile.frame = (word0 >> 8) & 0xFF
+        tile.strip = word0 & 0xFF
+        tile.column = word1 >> 24
+        tile.plane = (word1 >> 20) & 0xF
+        tile.last = (word1 >> 16) & 1
+        tile.check = (word1 >> 17) & 1
+        tile.bytes = (word1 >> 8) & 0xFF
+        length = 2 + (tile.bytes + 3) // 4 + tile.check
+        tile.words = words[position:position + length]
+        tile.payload = words[position + 2:position + 2 + (tile.bytes + 3) // 4]
+        if len(tile.words) < length:
+            tile.failed = "stream ends in the tile"
+        elif (word1 >> 18) & 3:
+            tile.failed = "header word 1 bits 19-18 set"
+        elif tile.check and crc_words(tile.words[:-1]) != tile.words[-1]:
+            tile.failed = "trailer"
+        found.append(tile)
+        position += length
+    return found
+
+
 # Chip stream
 
 def clamp_budget(value):
     return min(max(value, BUDGET_MIN), BUDGET_MAX)
 
 
-def header(frame, strip, column, plane, last, nbytes):
+def header(frame, strip, column, plane, last, nbytes, trailer=0):
     word0 = (SYNC << 16) | ((frame & 0xFF) << 8) | (strip & 0xFF)
     word1 = ((column & 0xFF) << 24) | ((plane & 0xF) << 20) | ((last & 1) << 16) | ((nbytes & 0xFF) << 8)
+    if trailer:
+        word1 |= TRAILER
     check = 0
     for shift in (24, 16, 8, 0):
         check ^= (word0 >> shift) & 0xFF
@@ -488,6 +571,7 @@ class StripWriter:
         self.is_free = is_free or (lambda buffer: True)
         self.width = 63
         self.budget = 248
+        self.tile_check = 0
 
     def frame_start(self):
         if self.open is not None or self.discarding:
@@ -552,6 +636,7 @@ class StripWriter:
         strip.buffer = self.parity
         strip.tiles = self.width + 1
         strip.budget = clamp_budget(self.budget)
+        strip.check = self.tile_check
         strip.frame = self.frame
         strip.number = number
         strip.rows = 0
@@ -580,14 +665,26 @@ class StripWriter:
 
 
 def run_scenario(frames, is_free=None):
-    """Frames (width, budget, lines, reset_line) in; link words, coded tiles and the writer out."""
+    """Frames (width, budget, lines, reset_line, check) in; link words, coded tiles and the writer out.
+
+    check is None or (line, value): TILE_CHECK is written with value before
+    the frame when line is None, else in the middle of that line.
+    """
     writer = StripWriter(is_free)
     for frame in frames:
         writer.width = frame["width"]
         writer.budget = frame["budget"]
+        check = frame.get("check")
+        if check is not None and check[0] is None:
+            writer.tile_check = check[1]
         writer.frame_start()
         cut = frame.get("reset_line")
         for number, line in enumerate(frame["lines"]):
+            if check is not None and number == check[0]:
+                for value in line[:len(line) // 2]:
+                    writer.pixel(value)
+                writer.tile_check = check[1]
+                line = line[len(line) // 2:]
             if cut is not None and number == cut:
                 for value in line[:len(line) // 2]:
                     writer.pixel(value)
@@ -605,12 +702,16 @@ def run_scenario(frames, is_free=None):
         for column, strip_words in enumerate(strip.tile_words):
             coded = lane(strip_words, strip.budget)
             last = int(strip.last and column == strip.tiles - 1)
-            words.extend(header(strip.frame, strip.number, column, coded.plane, last, coded.bytes))
-            words.extend(coded.words)
+            sent = header(strip.frame, strip.number, column, coded.plane, last, coded.bytes, strip.check)
+            sent += coded.words
+            if strip.check:
+                sent.append(crc_words(sent))
+            words.extend(sent)
             coded.frame = strip.frame
             coded.strip = strip.number
             coded.column = column
             coded.last = last
+            coded.check = strip.check
             coded.strip_words = strip_words
             tiles.append(coded)
     return words, tiles, writer
diff --git a/model/wic_timing.py b/model/wic_timing.py
index bb3ed02..0a8eb66 100644
--- a/model/wic_timing.py
+++ b/model/wic_timing.py
@@ -8,7 +8,7 @@ READ_CYCLES = 66
 SLOTS = 8
 SYNC_CYCLES = 3
 PUBLISH_CYCLES = 2
-LINK_WORDS = 64
+LINK_WORDS = 65
 
 
 class Frame:
