"""Bit-exact reference model of Roscoff-WIC: lane coder, decoder and chip stream."""

TILE = 16
WORDS_PER_TILE = 64
SYNC = 0xA5C3
TRAILER = 1 << 17
BUDGET_MIN = 16
BUDGET_MAX = 248
LIS_A = 1
LIS_B = 2

LIFTING = (
    ("d", -203, 64, 7),
    ("s", -217, 2048, 12),
    ("d", 113, 64, 7),
    ("s", 1817, 2048, 12),
)


# Interleaved layout

def address(y, x):
    i = 0
    for b in range(4):
        i |= ((y >> b) & 1) << (2 * b + 1)
        i |= ((x >> b) & 1) << (2 * b)
    return i


def position(i):
    y = x = 0
    for b in range(4):
        y |= ((i >> (2 * b + 1)) & 1) << b
        x |= ((i >> (2 * b)) & 1) << b
    return y, x


ADDRESS = [[address(y, x) for x in range(TILE)] for y in range(TILE)]
POSITION = [position(i) for i in range(256)]


def children(i):
    return list(range(4 * i, 4 * i + 4))


def descendants(i):
    found = []
    level = children(i)
    while level[0] < 256:
        found.extend(level)
        if level[0] >= 64:
            break
        level = [c for j in level for c in children(j)]
    return found


DESCENDANTS = [None] + [descendants(i) for i in range(1, 64)]
GRANDCHILDREN = [None] + [DESCENDANTS[i][4:] for i in range(1, 64)]


# Wavelet

def lift(line, watch=None):
    half = len(line) // 2
    s = line[0::2]
    d = line[1::2]
    for target, factor, rounding, shift in LIFTING:
        if target == "d":
            for n in range(half):
                right = s[n + 1] if n + 1 < half else s[half - 1]
                d[n] += (factor * (s[n] + right) + rounding) >> shift
        else:
            for n in range(half):
                left = d[n - 1] if n > 0 else d[0]
                s[n] += (factor * (left + d[n]) + rounding) >> shift
        if watch:
            watch(s, d)
    return s + d


def unlift(line):
    half = len(line) // 2
    s = list(line[:half])
    d = list(line[half:])
    for target, factor, rounding, shift in reversed(LIFTING):
        if target == "d":
            for n in range(half):
                right = s[n + 1] if n + 1 < half else s[half - 1]
                d[n] -= (factor * (s[n] + right) + rounding) >> shift
        else:
            for n in range(half):
                left = d[n - 1] if n > 0 else d[0]
                s[n] -= (factor * (left + d[n]) + rounding) >> shift
    out = [0] * (2 * half)
    out[0::2] = s
    out[1::2] = d
    return out


def forward(grid, observe=None, watch=None):
    """Three levels in place on a 16x16 grid of level-shifted samples."""
    grid = [list(row) for row in grid]
    for level, size in enumerate((16, 8, 4), 1):
        for y in range(size):
            grid[y][:size] = lift(grid[y][:size], watch)
        if observe:
            observe(level, "rows", grid, size)
        for x in range(size):
            column = lift([grid[y][x] for y in range(size)], watch)
            for y in range(size):
                grid[y][x] = column[y]
        if observe:
            observe(level, "columns", grid, size)
    return grid


def inverse(grid):
    grid = [list(row) for row in grid]
    for size in (4, 8, 16):
        for x in range(size):
            column = unlift([grid[y][x] for y in range(size)])
            for y in range(size):
                grid[y][x] = column[y]
        for y in range(size):
            grid[y][:size] = unlift(grid[y][:size])
    return grid


def to_interleaved(grid):
    coef = [0] * 256
    for y in range(TILE):
        for x in range(TILE):
            coef[ADDRESS[y][x]] = grid[y][x]
    return coef


def from_interleaved(coef):
    grid = [[0] * TILE for _ in range(TILE)]
    for i, (y, x) in enumerate(POSITION):
        grid[y][x] = coef[i]
    return grid


def tile_coefficients(pixels):
    shifted = [[p - 2048 for p in row] for row in pixels]
    return to_interleaved(forward(shifted))


def coefficients_to_pixels(coef):
    """Pixels whose wavelet is exactly coef, or None if some pixel leaves 0..4095."""
    grid = inverse(from_interleaved(coef))
    pixels = [[v + 2048 for v in row] for row in grid]
    if any(p < 0 or p > 4095 for row in pixels for p in row):
        return None
    if tile_coefficients(pixels) != list(coef):
        return None
    return pixels


# Strip words

def tile_words(pixels):
    words = []
    for r in range(TILE):
        for k in range(4):
            word = 0
            for j in range(4):
                word |= (pixels[r][4 * k + j] & 0xFFF) << (16 * j)
            words.append(word)
    return words


def words_tile(words):
    pixels = [[0] * TILE for _ in range(TILE)]
    for n, word in enumerate(words):
        r, k = divmod(n, 4)
        for j in range(4):
            pixels[r][4 * k + j] = (word >> (16 * j)) & 0xFFF
    return pixels


# Significance

def set_maxima(mag):
    """OR of magnitudes over D(i) and L(i) for nodes 1 to 63."""
    d_or = [0] * 64
    l_or = [0] * 64
    for i in range(63, 0, -1):
        word = mag[4 * i] | mag[4 * i + 1] | mag[4 * i + 2] | mag[4 * i + 3]
        if i < 16:
            l_or[i] = d_or[4 * i] | d_or[4 * i + 1] | d_or[4 * i + 2] | d_or[4 * i + 3]
        d_or[i] = word | l_or[i]
    return d_or, l_or


def top_plane(mag):
    largest = max(mag)
    return largest.bit_length() - 1 if largest > 1 else 0


# Coder

class CodedTile:
    pass


def encode(coef, budget):
    """Section 6 passes, run to plane 0 and then cut at 8 x budget bits.

    The passes never look at the bits already sent, so running to the end and
    cutting gives the same bits as stopping. The visit list records, for the
    cycle estimate, each table word visit and pass start with the bit count
    at which it began.
    """
    mag = [abs(c) for c in coef]
    sign = [1 if c < 0 else 0 for c in coef]
    d_or, l_or = set_maxima(mag)
    plane = top_plane(mag)
    bits = []
    visits = []
    lip = [0] * 256
    lsp = [0] * 256
    lis = [0] * 64
    for i in range(4):
        lip[i] = 1
    for i in (1, 2, 3):
        lis[i] = LIS_A

    for n in range(plane, -1, -1):
        threshold = 1 << n

        # LIP pass
        visits.append(("pass", len(bits)))
        top = max((i for i in range(256) if lip[i]), default=-1)
        for i in range(top + 1):
            if i % 4 == 0 and any(lip[i:i + 4]):
                visits.append(("lip", len(bits)))
            if lip[i]:
                significant = mag[i] >= threshold
                bits.append(int(significant))
                if significant:
                    bits.append(sign[i])
                    lip[i] = 0
                    lsp[i] = 1

        # LIS pass
        visits.append(("pass", len(bits)))
        i = 1
        word_seen = -1
        while i <= max((j for j in range(64) if lis[j]), default=0):
            if lis[i] and (i >> 2) != word_seen:
                word_seen = i >> 2
                visits.append(("lis", len(bits)))
            if lis[i] == LIS_A:
                significant = d_or[i] >= threshold
                bits.append(int(significant))
                if significant:
                    visits.append(("children", len(bits)))
                    for j in children(i):
                        child = mag[j] >= threshold
                        bits.append(int(child))
                        if child:
                            bits.append(sign[j])
                            lsp[j] = 1
                        else:
                            lip[j] = 1
                    lis[i] = LIS_B if i < 16 else 0
            if lis[i] == LIS_B:
                significant = l_or[i] >= threshold
                bits.append(int(significant))
                if significant:
                    visits.append(("split", len(bits)))
                    for j in children(i):
                        lis[j] = LIS_A
                    lis[i] = 0
            i += 1

        # refinement pass
        visits.append(("pass", len(bits)))
        for w in range(64):
            refined = [i for i in range(4 * w, 4 * w + 4) if lsp[i] and mag[i] >= 2 * threshold]
            if refined:
                visits.append(("refine", len(bits)))
            for i in refined:
                bits.append((mag[i] >> n) & 1)

    limit = 8 * budget
    tile = CodedTile()
    tile.plane = plane
    tile.budget = budget
    tile.full_bits = len(bits)
    tile.complete = len(bits) <= limit
    tile.bits = bits[:limit]
    tile.bytes = min(budget, (len(tile.bits) + 7) // 8)
    tile.words = pack_bits(tile.bits, tile.bytes)
    tile.visits = visits
    return tile


def pack_bits(bits, nbytes):
    nwords = (nbytes + 3) // 4
    padded = bits + [0] * (32 * nwords - len(bits))
    words = []
    for w in range(nwords):
        value = 0
        for b in padded[32 * w:32 * w + 32]:
            value = (value << 1) | b
        words.append(value)
    return words


def unpack_bits(words, nbytes):
    bits = []
    for word in words:
        for b in range(31, -1, -1):
            bits.append((word >> b) & 1)
    return bits[:8 * nbytes]


def code_tile(pixels, budget):
    coef = tile_coefficients(pixels)
    tile = encode(coef, budget)
    tile.coef = coef
    return tile


def lane(words, budget):
    """One lane: 64 strip words and a budget in, (plane, bytes, payload words) out."""
    return code_tile(words_tile(words), budget)


# Decoder

class _PayloadEnd(Exception):
    pass


class DecodedTile:
    pass


def decode(words, nbytes, plane):
    """Inverse of the passes from the payload alone; stops where the payload ends.

    known[i] is the lowest plane down to which bits of coefficient i are known
    (plane + 1 when none is).
    """
    stream = unpack_bits(words, nbytes)
    position_ = [0]

    def get():
        if position_[0] >= len(stream):
            raise _PayloadEnd
        b = stream[position_[0]]
        position_[0] += 1
        return b

    mag = [0] * 256
    sign = [0] * 256
    since = [-1] * 256
    known = [plane + 1] * 256
    lip = [0] * 256
    lsp = [0] * 256
    lis = [0] * 64
    for i in range(4):
        lip[i] = 1
    for i in (1, 2, 3):
        lis[i] = LIS_A

    complete = False
    try:
        for n in range(plane, -1, -1):
            top = max((i for i in range(256) if lip[i]), default=-1)
            for i in range(top + 1):
                if lip[i]:
                    if get():
                        sign[i] = get()
                        mag[i] |= 1 << n
                        since[i] = n
                        lip[i] = 0
                        lsp[i] = 1
                    known[i] = n

            i = 1
            while i <= max((j for j in range(64) if lis[j]), default=0):
                if lis[i] == LIS_A:
                    if get():
                        for j in children(i):
                            if get():
                                sign[j] = get()
                                mag[j] |= 1 << n
                                since[j] = n
                                lsp[j] = 1
                            else:
                                lip[j] = 1
                            known[j] = n
                        lis[i] = LIS_B if i < 16 else 0
                    else:
                        for j in DESCENDANTS[i]:
                            known[j] = n
                if lis[i] == LIS_B:
                    if get():
                        for j in children(i):
                            lis[j] = LIS_A
                        lis[i] = 0
                    else:
                        for j in GRANDCHILDREN[i]:
                            known[j] = n
                i += 1

            for i in range(256):
                if lsp[i] and since[i] > n:
                    if get():
                        mag[i] |= 1 << n
                    known[i] = n
        complete = True
    except _PayloadEnd:
        pass

    tile = DecodedTile()
    tile.plane = plane
    tile.mag = mag
    tile.sign = sign
    tile.known = known
    tile.complete = complete
    tile.used_bits = position_[0]
    tile.padding = stream[position_[0]:]
    tile.coef = [-m if s else m for m, s in zip(mag, sign)]
    return tile


def check_decoded(coef, words, nbytes, plane, complete=None):
    """Return a list of mismatches between coef and the decoded payload."""
    decoded = decode(words, nbytes, plane)
    problems = []
    if complete is not None and decoded.complete != complete:
        problems.append("decoder complete=%d, coder complete=%d" % (decoded.complete, complete))
    if decoded.complete:
        if decoded.coef != list(coef):
            problems.append("complete tile does not decode exactly")
        if any(decoded.padding):
            problems.append("padding after plane 0 is not zero")
    for i, c in enumerate(coef):
        low = decoded.known[i]
        m = abs(c)
        if (m >> low) != (decoded.mag[i] >> low):
            problems.append("coefficient %d: bits %d up differ (%d, decoded %d)" % (i, low, c, decoded.coef[i]))
        elif (m >> low) and (c < 0) != bool(decoded.sign[i]):
            problems.append("coefficient %d: sign differs" % i)
    return problems


# Tile check

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF


def crc_nibble(crc, nibble):
    crc ^= (nibble & 0xF) << 28
    for _ in range(4):
        crc = ((crc << 1) ^ CRC_POLY if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
    return crc


def crc_words(words, crc=CRC_INIT):
    """CRC-32/MPEG-2 over the words' nibbles, most significant first, as the link sends them."""
    for word in words:
        for shift in range(28, -4, -4):
            crc = crc_nibble(crc, word >> shift)
    return crc


class StreamTile:
    pass


def header_check_holds(word0, word1):
    check = 0
    for shift in (24, 16, 8, 0):
        check ^= (word0 >> shift) & 0xFF
    for shift in (24, 16, 8):
        check ^= (word1 >> shift) & 0xFF
    return (word0 >> 16) == SYNC and (word1 & 0xFF) == check


def split_stream(words):
    """Cuts a link stream into tiles and checks each one's header and trailer.

    A tile fails when its header check or its trailer does not hold. After a
    bad header the length cannot be trusted, so the next tile is looked for
    at the next word that starts a header whose check holds.
    """
    found = []
    position = 0
    while position < len(words):
        tile = StreamTile()
        tile.start = position
        tile.failed = None
        word0 = words[position]
        word1 = words[position + 1] if position + 1 < len(words) else 0
        if position + 1 >= len(words) or not header_check_holds(word0, word1):
            tile.failed = "header"
            tile.words = []
            found.append(tile)
            position += 1
            while position + 1 < len(words) and not header_check_holds(words[position], words[position + 1]):
                position += 1
            if position + 1 >= len(words):
                break
            continue
        tile.frame = (word0 >> 8) & 0xFF
        tile.strip = word0 & 0xFF
        tile.column = word1 >> 24
        tile.plane = (word1 >> 20) & 0xF
        tile.last = (word1 >> 16) & 1
        tile.check = (word1 >> 17) & 1
        tile.bytes = (word1 >> 8) & 0xFF
        length = 2 + (tile.bytes + 3) // 4 + tile.check
        tile.words = words[position:position + length]
        tile.payload = words[position + 2:position + 2 + (tile.bytes + 3) // 4]
        if len(tile.words) < length:
            tile.failed = "stream ends in the tile"
        elif (word1 >> 18) & 3:
            tile.failed = "header word 1 bits 19-18 set"
        elif tile.check and crc_words(tile.words[:-1]) != tile.words[-1]:
            tile.failed = "trailer"
        found.append(tile)
        position += length
    return found


# Chip stream

def clamp_budget(value):
    return min(max(value, BUDGET_MIN), BUDGET_MAX)


def header(frame, strip, column, plane, last, nbytes, trailer=0):
    word0 = (SYNC << 16) | ((frame & 0xFF) << 8) | (strip & 0xFF)
    word1 = ((column & 0xFF) << 24) | ((plane & 0xF) << 20) | ((last & 1) << 16) | ((nbytes & 0xFF) << 8)
    if trailer:
        word1 |= TRAILER
    check = 0
    for shift in (24, 16, 8, 0):
        check ^= (word0 >> shift) & 0xFF
    for shift in (24, 16, 8):
        check ^= (word1 >> shift) & 0xFF
    return [word0, word1 | check]


class Strip:
    pass


class StripWriter:
    """Strip open and close, descriptors, parity and discards; is_free(buffer) decides overrun."""

    def __init__(self, is_free=None):
        self.buffers = [[[0] * 256 for _ in range(16)] for _ in range(2)]
        self.parity = 0
        self.frame = -1
        self.strip_number = 0
        self.open = None
        self.discarding = False
        self.column = 0
        self.word = 0
        self.in_frame = False
        self.closed = []
        self.drops = 0
        self.is_free = is_free or (lambda buffer: True)
        self.width = 63
        self.budget = 248
        self.tile_check = 0

    def frame_start(self):
        if self.open is not None or self.discarding:
            self._close(last=1)
        self.frame = (self.frame + 1) & 0xFF
        self.strip_number = 0
        self.column = 0
        self.in_frame = True

    def pixel(self, value):
        if not self.in_frame:
            return
        if self.column == 0:
            self._row_start()
        strip = self.open
        if strip is not None and self.column < 16 * strip.tiles:
            self.word |= (value & 0xFFF) << (16 * (self.column & 3))
            if self.column & 3 == 3:
                self.buffers[strip.buffer][strip.rows - 1][self.column >> 2] = self.word
                self.word = 0
        self.column += 1

    def line_end(self):
        self.column = 0
        self.word = 0

    def frame_end(self):
        if not self.in_frame:
            return
        self.line_end()
        if self.open is not None or self.discarding:
            self._close(last=1)
        self.in_frame = False

    def pixel_reset(self):
        self.open = None
        self.discarding = False
        self.column = 0
        self.word = 0
        self.in_frame = False

    def _row_start(self):
        strip = self.open
        if (strip is not None and strip.rows == 16) or (self.discarding and self.discard_rows == 16):
            self._close(last=0)
        if self.open is None and not self.discarding:
            self._open()
        if self.open is not None:
            self.open.rows += 1
        else:
            self.discard_rows += 1

    def _open(self):
        number = self.strip_number
        self.strip_number = (self.strip_number + 1) & 0xFF
        if not self.is_free(self.parity):
            self.discarding = True
            self.discard_rows = 0
            self.drops += 1
            return
        strip = Strip()
        strip.buffer = self.parity
        strip.tiles = self.width + 1
        strip.budget = clamp_budget(self.budget)
        strip.check = self.tile_check
        strip.frame = self.frame
        strip.number = number
        strip.rows = 0
        strip.last = 0
        self.open = strip

    def _close(self, last):
        if self.discarding:
            self.discarding = False
            return
        strip = self.open
        self.open = None
        if strip.rows == 0:
            return
        strip.last = last
        strip.tile_words = [self.read_tile(strip, c) for c in range(strip.tiles)]
        self.closed.append(strip)
        self.parity ^= 1

    def read_tile(self, strip, column):
        words = []
        for r in range(16):
            row = self.buffers[strip.buffer][min(r, strip.rows - 1)]
            words.extend(row[4 * column:4 * column + 4])
        return words


def run_scenario(frames, is_free=None):
    """Frames (width, budget, lines, reset_line, check) in; link words, coded tiles and the writer out.

    check is None or (line, value): TILE_CHECK is written with value before
    the frame when line is None, else in the middle of that line.
    """
    writer = StripWriter(is_free)
    for frame in frames:
        writer.width = frame["width"]
        writer.budget = frame["budget"]
        check = frame.get("check")
        if check is not None and check[0] is None:
            writer.tile_check = check[1]
        writer.frame_start()
        cut = frame.get("reset_line")
        for number, line in enumerate(frame["lines"]):
            if check is not None and number == check[0]:
                for value in line[:len(line) // 2]:
                    writer.pixel(value)
                writer.tile_check = check[1]
                line = line[len(line) // 2:]
            if cut is not None and number == cut:
                for value in line[:len(line) // 2]:
                    writer.pixel(value)
                writer.pixel_reset()
                break
            for value in line:
                writer.pixel(value)
            writer.line_end()
        else:
            writer.frame_end()

    words = []
    tiles = []
    for strip in writer.closed:
        for column, strip_words in enumerate(strip.tile_words):
            coded = lane(strip_words, strip.budget)
            last = int(strip.last and column == strip.tiles - 1)
            sent = header(strip.frame, strip.number, column, coded.plane, last, coded.bytes, strip.check)
            sent += coded.words
            if strip.check:
                sent.append(crc_words(sent))
            words.extend(sent)
            coded.frame = strip.frame
            coded.strip = strip.number
            coded.column = column
            coded.last = last
            coded.check = strip.check
            coded.strip_words = strip_words
            tiles.append(coded)
    return words, tiles, writer
