"""Timing of the strip writer, read select, lanes and link in sys_clk cycles, for overrun."""

import math

# Core periods of the two speed grades; the pixel clock is PIXEL core cycles
SYS_NS = 11.764
SPEED_GRADES = (11.764, 10.0)
LNK_NS = 20.0
PIXEL = 4
LANE_CYCLES = 4096
READ_CYCLES = 66
SLOTS = 8
SYNC_CYCLES = 3
PUBLISH_CYCLES = 2
LINK_WORDS = 65


class Frame:
    def __init__(self, tiles, height, gap=1, blank=0, reset_line=None):
        self.tiles = tiles
        self.height = height
        self.gap = gap
        self.blank = blank
        self.reset_line = reset_line


class StripTiming:
    pass


class Timing:
    def __init__(self, lanes=4, lane_cycles=LANE_CYCLES, read_cycles=READ_CYCLES, link_words=LINK_WORDS,
                 blank_width="min", sys_ns=SYS_NS):
        self.lane_free = [0] * lanes
        self.lane_cycles = lane_cycles
        self.read_cycles = read_cycles
        self.sys_ns = sys_ns
        self.link_cycles = link_words * 8 * LNK_NS / sys_ns
        self.blank_width = blank_width
        self.read_free = 0
        self.sent = []
        self.link_free = 0.0
        self.buffer_free = [0, 0]
        self.parity = 0
        self.strips = []
        self.overruns = []

    # read select, lanes and link

    def _close(self, strip, time):
        strip.close = time
        last_load = time
        for _ in range(strip.tiles):
            tile = len(self.sent)
            grant = max(time + 1, self.read_free, min(self.lane_free))
            if tile >= SLOTS:
                grant = max(grant, int(self.sent[tile - SLOTS]) + SYNC_CYCLES)
            lane = min(i for i, free in enumerate(self.lane_free) if free <= grant)
            done = grant + self.lane_cycles
            self.lane_free[lane] = done + 1
            self.read_free = grant + self.read_cycles
            last_load = self.read_free
            start = max(done + PUBLISH_CYCLES + SYNC_CYCLES, self.link_free)
            self.link_free = start + self.link_cycles
            self.sent.append(self.link_free + SYNC_CYCLES)
            strip.grants.append(grant)
        strip.loaded = last_load
        self.buffer_free[strip.buffer] = last_load
        self.parity ^= 1

    def _open(self, frame_number, number, tiles, time):
        strip = StripTiming()
        strip.frame = frame_number
        strip.number = number
        strip.tiles = tiles
        strip.open = time
        strip.grants = []
        strip.discarded = None
        strip.buffer = self.parity
        if self.buffer_free[self.parity] > time:
            strip.discarded = "overrun"
            self.overruns.append(strip)
        self.strips.append(strip)
        return strip

    # writer

    def run(self, frames):
        time = 0
        for index, frame in enumerate(frames):
            width = 16 * frame.tiles
            line = (width + frame.gap) * PIXEL
            cut = frame.reset_line
            strip = None
            for row in range(frame.height):
                start = time + row * line
                if row % 16 == 0:
                    if strip is not None and not strip.discarded:
                        self._close(strip, start)
                    strip = self._open(index, row // 16, frame.tiles, start)
                if cut is not None and row == cut:
                    if not strip.discarded:
                        strip.discarded = "pixel reset"
                    strip = None
                    break
            last_pixel = time + ((frame.height - 1) * (width + frame.gap) + width - 1) * PIXEL
            if strip is not None and not strip.discarded:
                self._close(strip, last_pixel + PIXEL)
            if index + 1 < len(frames):
                following = frames[index + 1]
                widths = {"own": width, "next": 16 * following.tiles,
                          "min": min(width, 16 * following.tiles), "max": max(width, 16 * following.tiles)}
                gap = min(frame.gap, following.gap) if self.blank_width == "min" else frame.gap
                low = max(2, frame.gap + frame.blank * (widths[self.blank_width] + gap))
                time = last_pixel + (low + 1) * PIXEL
        return self


def overruns(frames, **options):
    return Timing(**options).run(frames).overruns


def tile_words(budget, check):
    """Largest tile on the link at a clamped budget, header and trailer included."""
    return 2 + (budget + 3) // 4 + int(check)


def line_gap(tiles, sys_ns=SYS_NS, link_words=LINK_WORDS):
    """Least pixel cycles with pix_lval low between lines for the link to keep up with a tall frame.

    Where a tile takes longer on the link than its 256 pixels take to arrive,
    every strip leaves the link further behind, and only the line gaps of the
    strip's 16 lines can win that time back.
    """
    behind = tiles * (link_words * 8 * LNK_NS / sys_ns - 256 * PIXEL)
    return max(1, math.ceil(behind / (16 * PIXEL) - 1e-6))
