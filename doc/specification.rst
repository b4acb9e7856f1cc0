Roscoff-WIC specification
=========================

Roscoff-WIC compresses the 12-bit pixel stream of a spacecraft camera tile by
tile and sends the coded tiles out on a four-bit stream link. Pixels enter on
the west edge and are written into a ping-pong strip buffer of four
2048x64 SRAMs. Identical coder lanes each take one 16x16 tile, run a
three-level integer 9/7 wavelet on it in their own 64x64 SRAM and code it by
set partitioning into a byte budget. A packer puts the coded tiles, in raster
order, into a 512x32 two-port output memory, and the link transmitter sends
them back out on the west edge. Configuration and status sit behind an SPI
slave. The chip is built in IHP SG13G2 for 85 MHz and sits in a 64-lead
ceramic quad flat pack.

The coder follows "VLSI Implementation of a Modified Efficient SPIHT Encoder"
(Huang, Su and Kuo), section 2, with the changes that section 6 of this
document writes out. The ports, registers, stream format and link protocol
are in the interface document (doc/interface.rst). The reference model in
model/ is built from this text.

.. contents::
   :local:
   :depth: 1

1. Levels and units
-------------------

The lane is hardened once and placed as a macro at the top.

========== ========== ============================================ ========= ===========
Level      Top module Holds                                        Own cells Own cells,
                                                                   planned   synthesised
========== ========== ============================================ ========= ===========
wic_chip   wic_chip   64 pads, pixel receiver, strip writer, read  7,000     5,559
                      select, four strip SRAMs, packer, output
                      SRAM, link transmitter, SPI slave,
                      configuration, reset and test control, the
                      lanes as macros
wic_lane   wic_lane   tile loader, wavelet, significance tables,   7,500     7,458
                      coder, bit packer, one 64x64 SRAM, four scan
                      segments
========== ========== ============================================ ========= ===========

The lane was planned at 6,000 cells and first synthesised to 11,100. A coder
that keeps one list flag per word instead of one per coefficient, and a
wavelet line buffer built as a ring, brought it to about 7,500, which is now
its planned size. The synthesised counts are release 1.0's (runs chip_09 and
lane_12). They include the tie cells of the SRAM wrappers and exclude pads
and macros.

``NUM_LANES`` is a parameter of the package ``wic_pkg``. It may be 3 to 5 and
is 4. The plan sets it to the count whose total comes nearest 31,000 cells:
three lanes give about 27,900 and four about 35,400. Three lanes would sustain
only 3/16 pixel a cycle (15.9 Mpixel/s), below the required 21.25 Mpixel/s,
and a cell estimate never cuts function, so the count is four, the smallest
that meets the rate. Lane instances take no parameter override. A lane codes 256 pixels in
at most 4,096 cycles whatever the count, so the chip sustains NUM_LANES/16
pixels a cycle, and four lanes give the required 21.25 Mpixel/s.

======================= ========= ============================================
Unit                    Clock     Job
======================= ========= ============================================
``pix_rx``              pix_clk   DDR capture, pixel forming, frame and line
                                  markers, write side of the pixel FIFO
``pix_fifo``            both      8-entry FIFO with Gray pointers
``strip_wr``            sys_clk   columns, rows, packing, strip open and close,
                                  descriptors, line length check, overrun
``strip_rd``            sys_clk   tile order, lane grant, strip reads, buffer
                                  and bank select, buffer release
``wic_lane``            sys_clk   section 5 and 6
``packer``              sys_clk   lane words into slots, headers, published
                                  count, frame done
``lnk_tx``              lnk_clk   nibble transmitter, forwarded clock
``spi_slave``           spi_sclk  SPI mode 0 framing, register handshake
``wic_cfg``             sys_clk   registers, status, interrupt, soft resets
``wic_rst``             each      reset synchronisers, test-mode bypass
======================= ========= ============================================

2. Clocks, modes and resets
---------------------------

============ ====================== ============ ================================
Clock        Source                 func period  Registers
============ ====================== ============ ================================
sys_clk      pad S07                11.764 ns    everything but the three below
pix_clk      pad W04                47.058 ns    ``pix_rx``, FIFO write side
             (fastest)
lnk_clk      pad N03                20.0 ns      ``lnk_tx``, output SRAM port B
lnk_fclk     generated on pad W14   20.0 ns      none (forwarded clock)
spi_sclk     pad N06                100.0 ns     ``spi_slave``
============ ====================== ============ ================================

The four input clocks are mutually asynchronous. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps. lnk_fclk is lnk_clk forwarded
without inversion (section 8).

Setup and hold must be met at the slow corner (1.08 V core, 3.0 V pads,
125 C, maximum RC) and hold also at the fast corner (1.32 V, 3.6 V, -40 C,
minimum RC), with 5% on-chip variation, in every mode. Power is taken at the
typical corner (1.2 V, 3.3 V, 25 C). The budgets at the pins, with the
10 pF board load on every output, are those of the interface document,
section "Board timing".

The kit's SRAM views for the fast corner are characterised at -55 C, and
the chip and the lane are timed at the fast corner with them. In these
views colder is faster. Both the clock-to-output and the hold that the
inputs need fall from the slow view to the typical one and again to the
fast one, at every slew compared. At -40 C an SRAM is therefore slower than timed,
so hold out of an SRAM is timed pessimistically and hold into one
optimistically. The board timing sheet gives the margins at stake.

There are three modes. In ``func`` test_mode and scan_en are 0. In
``shift`` both are 1 and sys_clk runs at 40 ns (25 MHz). In test mode a
static clock mux in each of the pixel, link and SPI domains selects sys_clk,
and the reset synchronisers are bypassed, so every flop resets straight from
sys_rst_n. Between shifts the tester gives capture pulses in ``capture``
(test_mode 1, scan_en 0, sys_clk at 40 ns). All four domains then run on
sys_clk through their own branches, so the crossings between them are paths
of one clock whose hold must be met. The chip is timed in all three modes;
the lane has no clock mux and is timed in ``func`` and ``shift``. The chip
has full scan in four chains (section 12). Each lane gates the clocks of its
register banks with nineteen ``sg13g2_slgcp_1`` cells behind the
``wic_clkgate`` wrapper, whose test enable is scan_en (section 11). The top's
event-driven banks are clock gated too (section 11).

Resets
~~~~~~

sys_rst_n is asserted asynchronously and released through a two-stage
synchroniser in each domain. It resets every domain. Two register bits of
``CTRL`` reset one domain alone, and hold it in reset while they are set.
While a domain is in reset its port takes nothing: pixels are ignored and
lnk_valid is low.

============= =================================================================
Reset         Effect
============= =================================================================
sys_rst_n     Every register. Tile count, buffer parity, frame number and all
              status start at zero. The configuration takes its reset values.
CTRL.PIX_RST  The pixel receiver and both sides of the pixel FIFO are cleared.
              The strip writer discards the open strip, clears its row and
              column counts and keeps its buffer parity, so the next strip is
              written into the buffer that the discarded one had. Closed
              strips are coded and sent as usual. The frame that was cut raises
              no frame done. On release the receiver waits for the next rising
              edge of pix_fval and ignores the rest of the frame in progress.
              A pixel reset sets no OVERRUN and adds nothing to DROPS.
CTRL.LNK_RST  The link transmitter stops, lnk_valid falls, and the nibble and
              word position are cleared. The published and sent tile counts
              are kept. On release the transmitter sends the tile it was
              sending again from its first word.
spi_cs_n high The SPI bit counter and shift register are reset asynchronously
              while spi_cs_n is high or sys_rst_n is low, since spi_sclk does
              not run outside a transfer. The register handshake is reset by
              sys_rst_n alone.
============= =================================================================

A write to any register takes effect in the sys_clk domain at most 12 sys_clk
cycles after the rising edge of spi_cs_n that ends it. A domain reset is
released two cycles of that domain's clock later. So a rising edge of pix_fval
that is sampled 4 pix_clk cycles or more after the releasing write ends starts
a frame, and the link sends its first nibble at most 8 lnk_clk cycles after
the release if lnk_ready is high. After sys_rst_n rises, a rising edge of
pix_fval sampled at the fifth rising edge of pix_clk or later, with pix_fval
sampled low at the edge before, starts a frame. A frame whose pix_fval rises
earlier may be ignored, and then is ignored whole.

3. Pixel receiver and FIFO
--------------------------

The camera launches pix_d on both edges of pix_clk. On each rising edge
``pix_rx`` samples pix_d as pixel bits 5 to 0, together with pix_lval and
pix_fval. On the falling edge that follows it samples pix_d as bits 11 to 6.
The kit has no falling-edge flop, so the falling-edge flops are clocked by
an inverted branch of pix_clk (``wic_clkinv``). A pixel is valid when
pix_lval and pix_fval were both high at its rising edge.

The receiver turns the port into a stream of FIFO entries of 14 bits, a tag
and 12 data bits, at most one for each pix_clk cycle:

===== ============ =========================================================
Tag   Name         When
===== ============ =========================================================
0     pixel        a valid pixel, data is the pixel
1     line end     pix_lval falls while pix_fval is high
2     frame start  pix_fval rises
3     frame end    pix_fval falls (a line end is implied)
===== ============ =========================================================

A frame start is seen only when the receiver saw pix_fval low before, so after
a reset the frame in progress is ignored. The frame start takes the cycle in
which pix_fval is first seen high, so a pixel in that cycle is dropped, and
the interface asks the camera to raise pix_fval at least one cycle before the
first pixel. A line end is sent when pix_lval falls after at least one valid
pixel while pix_fval stays high. A frame end implies the line end of a line
that has a valid pixel and has not ended, and a frame start during a line ends
that line too. The data bits of entries other than pixels are not used.

The FIFO has eight entries and Gray-coded pointers crossing through
two-stage synchronisers. It is written at most once per pix_clk cycle and
read once per sys_clk cycle, so it can only overflow if pix_clk runs faster
than sys_clk. An entry that finds the FIFO full is dropped and sets
``STATUS.FIFO_OVF``. The drop is signalled by a toggle that waits for its
acknowledgement from the sys_clk side, so a burst of drops cannot cancel
itself out.

4. Strip buffer
---------------

Layout
~~~~~~

The strip buffer holds two strips of 16 rows of up to 1,024 pixels. Buffer
p (0 or 1) is two SRAMs, bank b = row bit 3, instances ``u_strip_p<p>b<b>``.
A 64-bit strip word holds four pixels of one row, pixel k (k = column mod 4)
in bits 16k+11 to 16k, with bits 16k+15 to 16k+12 zero. The word of row r
and column x is at address {r[2:0], x[9:2]} of SRAM (p, r[3]).

Writer
~~~~~~

``strip_wr`` reads one FIFO entry a cycle. It counts columns and rows, packs
four pixels into a word and writes the word when the fourth pixel arrives.

A strip is opened by the first pixel of its first row. It is written into
buffer p, the buffer parity, which starts at 0 after sys_rst_n, toggles each
time a strip is closed, and is never reset at a frame start. At the opening
the writer latches the strip's descriptor fields that are known then:

============ ====== ===========================================================
Field        Bits   Source
============ ====== ===========================================================
tiles        6      ``WIDTH`` + 1 tiles (width / 16), at the opening
budget       8      ``BUDGET`` clamped to 16 to 248, at the opening
frame        8      frame number, counted from 0 after sys_rst_n at each frame
                    start, modulo 256; a frame cut by a pixel reset counts
strip        8      strip number within the frame, from 0, counting
                    discarded strips, modulo 256
rows         5      valid rows, 1 to 16, at the closing
last         1      1 if the frame ends with this strip, at the closing
============ ====== ===========================================================

A strip is closed, and handed to read select, in three cases:

- its 16th row has ended and the first pixel of the next row arrives. The
  strip has 16 rows and is not the last. The arriving pixel opens the next
  strip.
- the frame ends (frame end entry, or a frame start while a strip is open)
  after at least one row of it has started. rows is the number of rows that
  started, and last is 1.
- a pixel reset, which discards it instead (section 2).

A full strip is not released when its 16th row ends, because only the fall
of pix_fval or the start of another row tells whether it was the last. A
frame of 32 lines therefore closes its second strip at the fall of pix_fval,
with last = 1, however long pix_fval stays high after the last pixel.

Every closed strip is read by read select with its own descriptor. Read
select, the lanes, the header and frame done take a tile's settings from its
strip's descriptor, never from the live registers, so configuration takes
effect at the next strip opened.

Line length. Each line end compares the column count with 16 x tiles. A
difference sets ``STATUS.LINE_LEN``. Pixels past the configured width are
dropped. The words of a short line that were not written keep their old
contents, so the tiles of that strip are coded from undefined pixels; they
are still sent, and software is expected to reset the pixel receiver.

Overrun. A buffer is free once read select has loaded every tile of the
strip in it. When a strip must be opened and buffer p is not free, the
writer discards the whole incoming strip: it writes none of its pixels, sets
``STATUS.OVERRUN``, counts it in ``DROPS`` and in the strip number, and does
not toggle the parity. The next strip tries buffer p again. If the discarded
strip was the last of its frame, that frame raises no frame done. No buffer
is ever written while read select still has unloaded tiles in it.

Padding. A strip with fewer than 16 valid rows is padded on read: read select
repeats the last valid row for rows rows..15. The writer never fills the rest
of the buffer.

Blanking. At the full rate a padded strip still costs a full strip of lane
time, 64 cycles per column at four lanes, and so does a strip that is wider
than the one after it. The buffer of a frame's last strip is needed again
when the next frame's second strip opens, so after a frame of width W and
height H, followed by a frame of width W', the blanking must last at least

    4 W ((16 - H mod 16) mod 16) + 64 max(0, W - W')   sys_clk cycles,

that is (16 - H mod 16) mod 16 lines of width W plus 16 lines of the width
difference. For example, a 40-line frame of width 80 followed by one of the
same width needs 8 lines; a 32-line frame of width 1,024 followed by a
512-wide frame needs 8 lines of width 1,024; a 17-line frame of width 1,024
followed by a 512-wide one needs 23. With less, the next frame can overrun.
model/check_blanking.py shows that the rule holds over every case it
draws, and that one line less overruns some of them.

Read select
~~~~~~~~~~~

``strip_rd`` hands complete tiles to the lanes in raster order: the tiles of
each closed strip from column 0, and the strips in the order they closed.
Tile t counts every tile handed out since sys_rst_n, across frames, and goes
to output slot t mod 8. Tile t is granted to the lowest-numbered idle lane
only while its slot is free, that is while fewer than eight tiles are
granted and not yet sent (t - sent < 8). At the grant read select gives the
lane its budget and gives the packer the tile's header fields and last-tile
flag (the last tile of a strip whose last field is 1).

One lane loads at a time. The loading lane pulls words with sd_pull, and
each pull reads one strip word; the data reaches the lane on sd_data in the
next cycle with sd_valid. The 64 words of tile column c go in row order,
four words a row: row r, word k (k = 0 to 3) is address {r'[2:0], 4c+k} of
SRAM (p, r'[3]), where r' = min(r, rows - 1).

The strip read is fixed at one cycle: the SRAM clock edge that takes the
address is followed, one cycle later, by the edge at which the lane's
capture flops take the data, through the buffer mux and the bank mux. The
mux selects are registered beside the address, so they are settled before
the data arrives.

Once all tiles of a strip are loaded the buffer is free. Read select frees
it at the 64th pull of the strip's last tile, one cycle before that word's
data leaves the SRAM, which the writer cannot reach within that cycle. The
next grant waits until the current load has made its 64 pulls, and sd_start
comes one cycle after the decision. A buffer's SRAM port is given to the
writer only in a cycle in which it writes that buffer, so a discarded strip
never locks read select out of the buffer it is still reading.

A frame with no valid pixel opens no strip and sends no tile, and raises no
frame done, but it uses up a frame number. A discarded strip's rows are still
counted, so the strips after it keep their place in the frame.

5. Lane
-------

A lane owns one tile at a time and goes through the phases below. Its 64x64
SRAM ``u_tile`` holds the tile.

========================= ========================================= ===============
Phase                     Work                                      Cycles, at most
========================= ========================================= ===============
Load                      64 strip reads into 64 interleaved words  160
Wavelet                   three levels of rows then columns         1,200
Significance              D and L maxima of every node              100
Coding                    passes until the budget is spent          2,450
Close                     last word, status                         50
Margin                                                              136
Total                                                               4,096
========================= ========================================= ===============

The tile cycles are counted from the cycle in which the lane is granted a
tile (sd_start) to the cycle in which it reports the end (st_done), so they
include the wait for the first strip read. ``TILE_CYCLES`` holds
the most that any lane spent on one tile.

Interleaved layout
~~~~~~~~~~~~~~~~~~

The coefficient of row y and column x of the tile (0 to 15 each) has the
address {y3 x3 y2 x2 y1 x1 y0 x0}. Address bits 7 to 2 are the SRAM word,
and bits 1 to 0 the slot. Slot s holds a 16-bit two's complement
coefficient in bits 16s+15 to 16s. A word holds a 2x2 block (y0, x0).

Load
~~~~

Each pixel p becomes the coefficient p - 2048 (level shift). The four pixels
of strip word (r, k) have y = r and x = 4k to 4k+3, and go to two tile words,
so the loader pairs rows 2m and 2m+1 in a small buffer and writes eight tile
words for every row pair.

Wavelet
~~~~~~~

Three levels run in place. Level j (1, 2, 3) works on the LL region of size
S = 16, 8, 4 at the top-left corner: first one row pass for each row y < S,
then one column pass for each column x < S. A pass takes the S samples
x[0..S-1] of its line, splits them into s[n] = x[2n] and d[n] = x[2n+1]
(n = 0 to S/2-1), and runs four lifting steps, each over all n before the
next:

=========== ====================================================================
Step        Operation
=========== ====================================================================
predict 1   d[n] += (-203 x (s[n] + s[n+1]) + 64) >> 7
update 1    s[n] += (-217 x (d[n-1] + d[n]) + 2048) >> 12
predict 2   d[n] += (113 x (s[n] + s[n+1]) + 64) >> 7
update 2    s[n] += (1817 x (d[n-1] + d[n]) + 2048) >> 12
=========== ====================================================================

>> is an arithmetic shift (floor division). At the ends the signal is
extended symmetrically: s[S/2] = s[S/2-1] and d[-1] = d[0]. The constants are
the 9/7 lifting factors -1.586134, -0.052980, 0.882911 and 0.443507 in fixed
point. No scaling step follows. The pass writes s[n] back to position n and
d[n] to position S/2 + n of its line, so low outputs go to the lower half of
the LL region and high outputs to the upper half (Mallat layout).

A row pair (2m, 2m+1) of the LL region fills exactly S/2 words, 8, 4 or 2 at
levels 1, 2 and 3, and so does a column pair, so the wavelet reads a line
pair into a two-line buffer, lifts both lines and writes the pair back.
Every result that is stored back is within 16 bits (at most 17,281 in
magnitude), but values inside a pass are wider: d after predict 1 reaches
41,006 at level 3, so the line buffer and the lifting units hold 17 bits, the
sum of two samples 18 bits, and the product 1817 x sum 27 bits before the
shift. The model shows that no coefficient of any 12-bit tile leaves 16
bits (model/check_range.py, section 9).

Tree
~~~~

After the wavelet, word 0 holds LL3. Node i (1 to 63) has as children the
four coefficients of word i, 4i to 4i+3, which are its four children in the
next finer subband. Node 0 has no children (its word is LL3 itself). Nodes 1
to 15 also have grandchildren. The roots H are coefficients 0 to 3.

For node i, D(i) is the set of all descendants and L(i) = D(i) minus the
children. The significance unit computes, for each node, the highest bit set
in the OR of the magnitudes over D(i) and over L(i). Sn(G) is 1 when some
magnitude in G is at least 2^n.

6. Coding
---------

The coder keeps three flag tables: LIP(i) and LSP(i) for the 256
coefficients and LIS(i) for the 64 nodes, with the values 0, A and B. The
magnitude of coefficient i is m(i) = ``|c(i)|`` and its sign bit s(i) is 1 when
c(i) < 0.

The top plane N is the highest bit set in the largest magnitude of the tile,
or 0 when every magnitude is 0 or 1. At the start LIP = {0, 1, 2, 3},
LIS(1), LIS(2) and LIS(3) are A, and everything else is 0. Then, for
n = N down to 0:

1. LIP pass. For i = 0 to the highest i with LIP(i) = 1: if LIP(i), send
   Sn(i) = (m(i) >= 2^n); if that is 1, send s(i), clear LIP(i) and set LSP(i).
2. LIS pass. For i = 1 upward while i is at most the highest i with
   LIS(i) nonzero, that limit read live:

   - if LIS(i) = A: send Sn(D(i)). If that is 1, then for each child j = 4i to
     4i+3 in order send Sn(j); if that is 1 send s(j) and set LSP(j), else set
     LIP(j). Then, if i is at most 15, LIS(i) becomes B and is tested as B at
     once, in the same visit; otherwise LIS(i) becomes 0.
   - if LIS(i) = B: send Sn(L(i)). If that is 1, LIS(4i) to LIS(4i+3) become A
     and LIS(i) becomes 0.

   The children of a split have higher indices than their parent, so they
   are tested later in the same pass.
3. Refinement pass. For i = 0 to 255: if LSP(i) and m(i) >= 2^(n+1), send
   bit n of m(i).

The condition m(i) >= 2^(n+1) is exactly "became significant in an earlier
plane": a coefficient with m(i) >= 2^(n+1) makes all its ancestors'
sets significant at plane n+1, and each of them is split in that plane's LIS
pass, so the coefficient was tested by then.

Coding stops when 8 x budget bits have been sent, in the middle of a pass if
need be, or after plane 0. The payload is the sent bits, most significant
first in 32-bit words, the last word padded with zeros. Its length in bytes
is min(budget, ceil(bits / 8)), and it takes ceil(bytes / 4) words, at most 62.

Differences from the paper. Section 2.2 of the paper is not followed as
printed. It sets a new significant pixel's LSP flag from 2 to 1 in the
refinement pass without sending anything, so the first refinement bit of a
pixel is never sent and a lone 13 and a lone 9 code alike. It raises MaxLSP,
MaxLIP and MaxLIS to the parent's index instead of the child's, and does not
raise MaxLIS when a type B node splits. Here every limit is the highest
entry in use, raised to the child's index, and the LIS limit is read live.
The scan limits change only the cycle count, never the bits.

Speed. The 1,984 bits of the largest budget must go out within 2,450 cycles,
so the coder handles one word, four siblings, a cycle and skips runs of
empty table entries (find-next over the flags). The model counts the cycles
of this schedule for adversarial tiles (section 9).

7. Packer and output memory
---------------------------

The output SRAM ``u_obuf`` holds eight slots of 64 words; slot s is words
64s to 64s+63. Tile t uses slot t mod 8: word 0 and 1 are its header
(interface document, stream format) and words 2 onward its payload. The
packer takes coded words from the lanes one a cycle, round robin, and writes
each to the next payload word of its lane's slot. When a lane reports the
end of a tile it writes the two header words and marks the slot complete.

The packer offers cb_ready to a lane only if that lane's cb_valid was high
and not taken in the cycle before, so each lane moves at most one word every
two cycles, far above the coder's rate of about one word in 32 cycles. No
lane is given ready in a cycle in which a header word is written, so headers
win the write port. The header fields of a tile are copied per lane when the
tile ends, because a lane can be granted its next tile before its header is
written.

The published count P advances by one in a cycle when slot P mod 8 is
complete, so it steps by at most one a cycle and in tile order, although
lanes finish out of order. A 4-bit Gray copy of P crosses to lnk_clk. The
transmitter's sent count S crosses back the same way. A slot is free when
its tile has been sent.

Frame done. Each slot keeps its tile's last-tile flag, taken at the grant,
and the same flag goes into the header. When S passes a tile whose flag is
set, sys_frame_done rises, ``STATUS.FRAME_DONE`` is set and ``FRAMES`` counts
up. sys_frame_done falls at the first frame start after it rose, but not
before it has been high for 16 sys_clk cycles. A frame start in the cycle of
the rise does not count, and a new frame done while the pin is high starts
the 16 cycles again and forgets earlier frame starts.

TILE_CYCLES is the largest difference between a lane's sd_start cycle and its
st_done cycle, saturating at 0xFFFF. A write clears it one cycle later, and a
tile that ends in that cycle or the one before is not counted. FRAMES, TILES
and DROPS wrap at 16 bits. sys_error and spi_irq come from flops, one cycle
after the status bits.

8. Link transmitter
-------------------

``lnk_tx`` sends the published tiles in order, each from word 0 to its last
payload word, eight nibbles a word, most significant nibble first. It reads
a tile's length, 2 + ceil(bytes / 4) words, from header word 1, and reads at
most one word ahead. The sent count is kept in Gray code, so a link reset
that lands on a step leaves it either stepped or not, never torn. A nibble is launched on a rising edge of
lnk_clk only if lnk_ready was high at the previous rising edge, so after the
formatter lowers lnk_ready at most two more nibbles arrive.

lnk_fclk is lnk_clk itself, driven out through a 30 mA pad from the same
clock branch as the output flops. Data and valid change at least 2 ns after
each rising edge of lnk_fclk at the pins and are sampled by the formatter on
the next rising edge, a full period later, so setup does not depend on the
duty cycle of lnk_clk. The constraints hold this with a 2 ns hold
requirement, which the layout meets with delay cells on the data paths.

9. Reference model and its checks
---------------------------------

model/wic_model.py is bit exact from the pixel port to the link's words. It
takes a scenario (frames with their width, budget, height and blanking, and
pixel resets) and gives the tiles that the link sends, in order. It carries a
decoder, and every tile it codes is decoded again: a tile whose coding ended
after plane 0 must decode to its exact coefficients, and any other must
decode to coefficients whose known bit planes equal the originals. Its checks
are listed in model/README.rst:

- no coefficient leaves 16 bits, over adversarial tiles and random ones;
- every coefficient's parent by address is its parent by subband;
- the lane cycle estimate for noise, one bright pixel, checkerboards and
  full-scale steps at the largest budget stays within 4,096;
- a frame whose height is not a multiple of 16, followed by the stated
  blanking, causes no overrun at the full rate.

10. Floorplan
-------------

The die is square. Its outline is fixed at RTL freeze from 53% utilisation,
counted as the top's standard cells, the top's SRAMs and the lanes' outlines
over the chip's core, and never grows after it. The pads are outside the
core.

==================================== ============ =====================
Item                                 Estimate     Source
==================================== ============ =====================
Top standard cells                   0.13 mm2     5,551 cells, 0.10 mm2
                                                  synthesised, plus scan,
                                                  tree and repair
Strip SRAMs, 4 x 784.48 x 626.70 um  1.97 mm2     datasheet
Output SRAM, 685.49 x 219.77 um      0.15 mm2     datasheet
Lanes, 4 x 810.24 x 468.72 um        1.52 mm2     SRAM width plus ring,
                                                  65% density inside
Sum                                  3.77 mm2
Core at 53%                          7.1 mm2      2.67 mm square
Die                                  3.43 mm      0.38 mm a side for pad,
                                                  bond pad and seal ring
==================================== ============ =====================

The ring needs only 16 x 80 um plus two corners of 180 um, 1.64 mm of edge
a side, so it does not call for a larger die.

- Strip block, south-west: two rows of two strip SRAMs with one horizontal
  channel of about 150 um. The upper row (p0b0 west, p0b1 east) stands in R0
  with its pins facing down, the lower row (p1b0, p1b1) in MX with its pins
  facing up, so both buffers' bit i of a bank meet at one x. The buffer mux
  sits in the channel beside each bit, with the write bus and the addresses.
  The block is about 1.57 x 1.40 mm.
- ``pix_rx`` and ``strip_wr`` at the channel's west end, beside pads W01 to
  W09.
- The lanes stacked east of the strip block and centred on the channel's
  east end, where the bank mux sits. Each lane's 64 strip-data pins lie on
  its west edge beside their capture flops, and its coded-word and status
  pins on its east edge, where a vertical channel carries them north to the
  packer. The strip block, an 80 um channel and a lane (0.81 mm) set the
  core's width. The channel was planned at 40 um; global routing then
  overflowed by about 2,500 tracks at the strip data's turn north, and at
  80 um it has none.
- North band: the output SRAM in the north-west with its pins facing south,
  ``lnk_tx`` between it and pads W10 to W16, the packer between the output
  SRAM and the lanes' north end, SPI and configuration under pads N06 to N10.
- SRAM halos of at least 40 um, soft blockages in narrow channels, macros on
  the manufacturing grid.

Pad ring
~~~~~~~~

The chip goes into the previous part's 64-lead ceramic quad flat pack, with
16 pads a side. 36 pads carry the chip pins of the interface document: the
pixel port (9, its clock included), the stream link (8, lnk_clk included),
SPI with its interrupt (5), the core clock, reset, frame done and error (4),
and test mode, scan enable and four scan inputs and outputs (10). The other
28 are supplies, 8 VDD and 8 VSS pads for the core and 6 IOVDD and 6 IOVSS
pads for the pad ring. The pixel port and the link's data, valid, ready and
forwarded clock fill the west edge, W01 to W16, in the previous part's pin
order, because the board is reused, and lnk_clk comes in on N03. The pad
list (pads/wic_chip_pads.tsv) gives each pad's ring position, cell, package
lead and bond pad centre. The pad ring script places the ring from it, and
``make chip-pads`` holds the routed layout to the list and to the inherited
west edge.

Signals are routed on Metal1 to Metal5, and each signal port is drawn on its
bond pad's Metal5. TopMetal1 and TopMetal2 carry the core grid and the ring
supply (section 11). The seal ring and the metal fill are ours, drawn into
the top cell after routing.

Strip-read budget
~~~~~~~~~~~~~~~~~

The strip read is the chip's critical path: from the SRAM clock through both
muxes to a lane's capture flop in one cycle at the slow corner.

============================================ ======
Item                                         ns
============================================ ======
2048x64 clock to read data, 5% derate        9.55
Buffer and bank mux                          0.45
Wire to the farthest lane pin, about 2.6 mm  0.60
Lane pin to flop, scan flop setup            0.30
Setup uncertainty                            0.35
Total, against 11.764                        11.25
============================================ ======

The 0.51 ns left must also cover clock skew, so the strip SRAMs' clock pins
are reached early (useful skew), as far as their address and write paths
allow. The capture flops have no mux in front of them: they are clock gated
by the load strobe.

11. Power
---------

A core ring on TopMetal1 and TopMetal2 is fed by the 8 VDD and 8 VSS pads.
The grid has Metal1 followpins, TopMetal1 and TopMetal2 straps, and Metal5
straps across each SRAM's Metal4 supply pins. A lane's supply pins are on
TopMetal1, and the top joins them from TopMetal2. Apart from the followpins
and the Metal5 straps that the SRAMs' Metal4 pins need, the grid keeps to
TopMetal1 and TopMetal2. The 3% static IR limit of each rail is shared: 2%
at the top, to every cell and lane pin, and 1% inside a lane. Every layer
and via of both levels' grids must also stay within the DC current density
limits of the kit's technology LEF, and ``make ir-em`` checks the drops of
both levels added and the current density together. No decap cells are
used as fill, because they break rule M1.b. The ring's lines are 12 um
wide, 3 um apart on TopMetal1 (west and east) and 5 um apart on TopMetal2
(south and north), since the kit's recommended rule TM2.bR asks 5 um beside
a TopMetal2 line wider than 5 um over a run of more than 50 um. The sign-off's
DRC passed a ring that broke that rule (3 um apart), so ``make tm2-space``
holds the chip's GDS to it, and ``make tm2-space-cases`` runs that check on small layouts that must
pass or fail.

Lane clock gating
~~~~~~~~~~~~~~~~~

Every lane register but read_pending sits behind one of nineteen clock
gates. A gate's enable is the OR of every condition under which a flop of
its bank can be written, synchronous clears included, so a bank takes the
same values as it would on the free clock. There are three exceptions, and
nothing reads them while they differ. The coder's visit fields and chunk
stop with the coding clock, so they keep old values while their valid bits
are low. lift_predict, lift_first and inject_predict keep their reset
values until the first tile. The read register is not loaded for a coder
visit that takes no bit of its word: a node of 1 to 15 of type B, or of
type A with S(D) = 0, codes from the tables alone and is not read. The
asynchronous reset reaches every flop through a closed gate.

================================ =============================== ===== ===================================
Gate                             Bank                            Flops Enable
================================ =============================== ===== ===================================
u_load.u_capture_gate            strip capture                   54    sd_valid
u_load.u_control_gate            load control                    17    from the grant to the last word
u_wavelet.u_low_gate             ring places 0 to 3              264   active, or a push or pop of the
                                                                       loader
u_wavelet.u_high_gate            ring places 4 to 7              264   active on the first level
u_wavelet.u_control_gate         wavelet control                 27    active, until the lifting drains
u_lift_a.u_issue_gate, u_lift_b  lifting issue stages            116   a lifting issue
u_significance.u_unit_gate       read order, tags, group sums    69    from the start to the last sum
u_significance d, l, upper gates code tables                     120   a node or upper word event
u_read_gate                      read register                   64    a read in the cycle before
u_coder.u_code_gate              state, visit pipeline, chunk    128   start, any state but IDLE, done
u_coder.u_plane_gate             plane masks, node significance  75    a plane start
u_coder.u_list_gate              listed words                    64    INIT, a split node's children
u_coder.u_set_gate               LIS tables                      78    INIT, a set hit that splits or
                                                                       turns a node, a node of 16 to 63
                                                                       leaving
u_pack.u_word_gate               word being filled               71    start, a chunk taken, a flush
u_pack.u_payload_gate            payload FIFO                    99    a pop or a push
u_status_gate                    tile status                     15    the grant, the ends of
                                                                       significance and coding, st_done
================================ =============================== ===== ===================================

Breakdown
~~~~~~~~~

The figures below are those of release 1.2's release run chip_15, read
from the whole sign-off runs of the chip and the lane by ``make
power-breakdown``, at the typical corner on each run's own workload. The
chip draws 47.76 mW. Its power check counts every lane copy with the power
of the lane's own run (7.122 mW), so the lanes appear in the macro group
and their split is the lane's.

============= ============ ============
Group         Chip (mW)    Lane (mW)
============= ============ ============
Clock         2.759        1.245
Sequential    3.579        3.425
Combinational 0.194        0.422
Macro         29.666       2.030
Pad           11.563       0
Total         47.760       7.122
============= ============ ============

Without its lanes the top draws 19.27 mW: 9.75 mW internal, 9.51 mW
switching and 0.01 mW leakage. A lane draws 6.06 mW internal, 1.06 mW
switching and 0.002 mW leakage. Summed by unit from the per-instance power,
with each lane at its run's figure, the chip splits as follows. Cells are
counted by their instance names, so the buffers that repair put in at the
top count under the rest.

=============================================== ========
Unit                                            mW
=============================================== ========
Pads                                            11.563
Four lanes                                      28.488
Top clock tree (379 cells)                      2.754
Packer                                          1.680
Strip read and write                            1.026
Link transmitter                                0.339
Strip SRAMs (four, 0.289 each)                  1.157
Output SRAM                                     0.021
Configuration, pixel FIFO and receiver, SPI     0.498
Clock and reset block                           0.021
ECO cells of release 1.1, repair buffers, rest  0.213
=============================================== ========

The output pads take 7.94 mW as switching power into the board's 10 pF,
all but 0.01 mW of it on the link's pins and 5.45 mW on lnk_fclk alone,
which toggles every cycle. Each pad cell adds its own internal power, 2.47 mW
for lnk_fclk. The lane's tile SRAM is its macro group, 2.03 mW on the
lane's run.

A lane's own run keeps it busy 99.8% of its cycles. In the chip's workload
(183,872 sys_clk cycles, 128 tiles) the lowest idle lane takes the next
tile, so the lanes are busy from grant to done for very different shares.
The last column is each lane's power in the chip's workload from our own
flat power analysis of the routed chip (run power_1.2_20261223,
runs/power_1.2.rst): the extracted netlists of both levels run the workload
in zero delay, and the timer takes that activity on every net with each
lane instance's own parasitics and fill. It is not the sign-off's figure,
which counts 7.122 mW for every lane. The same analysis gives the top 17.86
mW and the chip 29.72 mW, and the lane alone on its own run 5.88 mW, 1.24
mW under the sign-off's lane figure, all of the difference in the flops.

====== ===== =========== ========== =========
Lane   Tiles Busy cycles Busy share Flat (mW)
====== ===== =========== ========== =========
0      41    74,301      40.4%      3.411
1      41    76,838      41.8%      3.443
2      36    63,516      34.5%      3.073
3      10    18,498      10.1%      1.932
====== ===== =========== ========== =========

Release 2.0
~~~~~~~~~~~

Release 2.0's first layouts (runs chip_16 and lane_17) draw 34.69 mW on
the chip's workload, counted as for release 1.2: 11.56 mW of pads, 4 x 5.039
mW of lanes and 2.97 mW for the rest of the top. The lane's clock falls
from 1.245 to 0.769 mW, its registers from 3.425 to 2.021 mW and its tile
SRAM from 2.030 to 1.878 mW. At the top the registers fall from 3.58 to
0.86 mW, the clock tree from 2.75 to 1.77 mW (1.69 of it above the gates)
and the strip SRAMs from 1.16 to 0.10 mW. The sign-off treats an SRAM's pin
conditions as independent, so with the read strobe low on an idle bank it
counts a strip SRAM at 0.024 mW where its accesses and the kit's energies
give about 0.26 mW; with that and the lane's write data (about 0.08 mW a
lane counted too low a saving) the chip comes to about 36.0 mW by our
estimate. runs/chip_16.rst gives the breakdown by unit and the clock tree
by stage. By our flat analysis of release 2.0's routed chip on the chip's
workload the lanes draw 2.053, 2.091, 1.731 and 0.646 mW, the top 14.27 mW
and the chip 20.79 mW, and the lane alone on its own run 4.41 mW.

Levers of release 2.0
~~~~~~~~~~~~~~~~~~~~~

Each lever was measured on release 1.2 before it was built (run
power_1.2_20261223, runs/power_1.2.rst): each register bank's duty, the
share of its clock's edges at which any of its flops changes, on the lane's
run and on the chip's workload; the coder's table gate by update event; the
SRAMs' accesses; and the kit's typical-corner energies. A flop whose clock
stops saves 27.2 fJ a cycle (its clock pin and its share of the leaf net,
2.31 uW at 85 MHz), and a new gate costs 21.7 fJ a cycle plus 14.8 fJ in
each cycle it is open. Counted as the sign-off counts, every lane lever
counts four times.

============================================ ========== ==========
Lever, in order of expected gain             mW a copy  mW counted
============================================ ========== ==========
Lane free banks of 8 flops or more           0.568      2.272
Top banks of 8 flops or more                 1.353      1.353
Coder table gate split by update event       0.140      0.558
Strip SRAM read strobe held low when idle    0.183      0.183
Tile SRAM reads that no pass uses            0.053      0.211
Sum                                                     4.577
============================================ ========== ==========

By these energies the levers came 0.18 mW short of the 4.76 mW needed.
The sign-off, however, gives a quiet scan flop about twice the clock-pin
power of the kit's table (3.70 against 1.80 uW in the lane), so every
register lever counts for more there; the record gives the levers scaled
by the sign-off's own flop figure. The table gate opens for 438.9 cycles a
tile, while its 217 flops change at plane starts (8.5 cycles a tile),
listings (32.5) and set hits (34.3). The tile SRAM takes 629.7 reads and
232.0 writes a tile, 23.1 of the reads unused, and each strip SRAM 2,048
reads, 2,048 writes and 177,728 idle read strobes on the workload.

Clock gating at the top
~~~~~~~~~~~~~~~~~~~~~~~

Most of the top's registers change only on an event: a grant, an end of
tile, a register write, a pixel or a link word. Release 2.0 clocks each such
bank through a gate of its own (``wic_clkgate``, the kit's sg13g2_slgcp_1),
with scan_en as the test enable. A gate's enable is the OR of every condition
that writes a flop of its bank, synchronous clears included (pix_clear in the
strip writer's line state and in the pixel FIFO's read pointer), so every
flop holds the same value in every cycle as it did on the free clock. Where a
register used to be written every cycle with a value that changes only on an
event (the published count, the tile cycle stages), its RTL now names that
event as the write condition.

Asynchronous resets act through a closed gate. Each enable also holds its
gate open while the bank's reset is asserted, because a zero-delay
simulation that starts with the reset already low sees no falling edge, and
a closed bank would then keep its start values instead of its reset values.

The table gives each bank and the share of its clock's cycles in which the
gate was open on the chip workload (183,872 sys_clk cycles).

============ ============================ ===== ========================================= ======
Unit         Gate                         Flops Enable (besides reset)                    Open
============ ============================ ===== ========================================= ======
wic_cfg      u_control_gate               19    write to CTRL, WIDTH, BUDGET, IRQ_EN,     0.05%
                                                TILE_CHECK
wic_cfg      u_count_gate                 32    frame done or overrun event               0.05%
strip_wr     u_entry_gate                 14    FIFO entry valid                          17.9%
strip_wr     u_line_gate                  13    pix_clear, line done or pixel             17.9%
strip_wr     g_word_gate[0..2]            3x12  pixel accepted into word slot k           4.5%
strip_wr     g_word_gate[3]               24    pixel accepted into slot 3, which also    4.5%
                                                sets the write address
strip_wr     u_descriptor_gate            48    strip opening or frame start              0.05%
pix_fifo     u_read_gate                  8     pix_clear or pop                          17.9%
strip_rd     u_strip_gate                 72    strip closing                             0.05%
strip_rd     u_grant_gate                 49    grant                                     0.12%
strip_rd     u_load_gate                  34    grant or strip read                       4.6%
packer       u_grant_gate                 116   grant                                     0.12%
packer       u_done_gate                  152   end of tile or header word 1              0.19%
packer       u_write_gate                 65    grant, payload word or header word        3.9%
packer       u_publish_gate               16    slot published or completed               0.19%
packer       u_sent_gate                  16    sent count step                           0.12%
packer       u_max_gate                   48    TILE_CYCLES clear, end of tile or a       0.19%
                                                nonzero stage
packer       g_count[0..3].u_count_gate   4x16  grant to the lane, its end of tile, or    10-42%
                                                its count running
lnk_tx       u_read_gate                  17    read issue or sent count step             6.4%
lnk_tx       u_prefetch_gate              40    read data valid                           6.4%
lnk_tx       u_shift_gate                 70    launch or shift register load             52%
============ ============================ ===== ========================================= ======

The following are left on the free clock on purpose.

- Synchroniser and reset synchroniser stages. They must sample their
  asynchronous input at every edge, and an enable would be a function of the
  very signal that has not arrived yet.
- The pixel capture flops in ``pix_rx``. They take pix_d on both edges of
  pix_clk against a 2 ns input hold, which a gate's insertion delay would eat
  into, and they are written in every cycle of a line.
- The link's output flops and the lnk_fclk forwarding. The stream's output
  budgets are timed to the forwarded clock, which must stay the output flops'
  own clock without a gate's delay between them. lnk_valid also takes the
  link reset at its D pin in every cycle.
- The strip SRAMs' clock pins, and the strip buffer's read select flops.
  The latency plan clocks the SRAMs about 1.8 ns ahead of the core's mean,
  and the strip read from there to the lane flops is the chip's tightest
  path, so no gate sits in its launch clock. The SRAMs' idle power is cut
  instead by their read strobe, A_REN, which is high only in a read cycle.
  While it is high on a deselected bank the macro takes 0.56 pJ at each
  clock edge.
- The SPI slave. spi_sclk runs only during a transfer, and its sys_clk side
  holds synchronisers and the read value, which is taken once per read.
- Registers written in every cycle, such as the packer's ready and header
  state, the status bits, the event flags and the pin flops.

No gate sits at a lane's clock root (design review, finding 22), and none in
a strip SRAM's clock path.

12. Test and sign-off
---------------------

The chip is finished when one ``make signoff`` from a clean checkout, with
an empty build folder, rebuilds every level to GDS and passes all of the
following, and ``make handoff`` collects the hand-off from that run:

- the sign-off of the lane and of the chip, the chip's on its GDS with seal
  ring and metal fill and with no DRC waiver;
- the pad ring against the pad list and the inherited west edge (``make
  chip-pads``);
- the flat timing of the chip with its lanes, pad cells and extracted
  parasitics, which meets every budget of section 2 at both corners in
  every mode (``make flat-timing``);
- the stream equal to the reference model's bit for bit, and a sustained
  run in which no lane spends more than 4,096 cycles on a tile of 256
  pixels, both in the chip's testbench under the sign-off;
- the targets that the sign-off does not measure, each by a check of its
  own: utilisation, static drop and current density, signal layers, scan
  shift and capture, and no control output unknown after reset.

The hand-off holds the GDS with seal ring and fill, the pad list with ring
positions and bond order, and the board timing sheet, together with the
views that the integration notes list.

Scan
~~~~

Full scan in four chains, scan_in[k] to scan_out[k], shifted at 25 MHz. Each
lane has four scan segments, so chain k holds a quarter of the top's flops
and segment k of every lane, and the chains stay within 10% of each other
for any lane count. The lane's RTL declares scan_in[3:0], scan_out[3:0],
scan_en and test_mode, with scan_out tied low until the layout stitches the
segments. No memory is in a chain. Scan flops are swapped after the
floorplan and chains are stitched by location after global placement, with
lockup latches where a chain changes clock branch, and no chain ends on a
synchroniser's first stage. The top's clock gates take scan_en as their
test enable, so every flop shifts, and each gated bank is a clock branch of
its own for the stitching. In capture the gated banks follow their enables.

13. Tile check
-------------

A tile hit by a downlink error still decodes, into a wrong tile, because
release 1.0's stream checks only its header. Release 1.1 ends each tile
with a trailer word that holds a CRC of everything the tile sent before
it, when the new register ``TILE_CHECK`` asks for it. The change is an ECO
on release 1.0's routed chip. The lane, the output memory's slots, the
clocks and the chip's ports are unchanged, and with ``TILE_CHECK`` at 0,
its reset value, the stream is release 1.0's bit for bit. The stream
format, the CRC's parameters and the rules at the pins are in the interface
document (stream format, registers, and where requests meet).

Register and descriptor
~~~~~~~~~~~~~~~~~~~~~~~

``TILE_CHECK`` is bit 0 at address 0x0C, reset 0. The enable is not a bit of
``CTRL``, because a release 1.0 host may write ones into CTRL's unused bits
(0xFFFE to hold the link in reset) and rewrites the whole of CTRL to pulse
a reset. Either would switch the trailer behind the host's back, and a
formatter built for 1.0 takes a trailer for the next tile's word 0. So CTRL
keeps only PIX_RST and LNK_RST, and still ignores its other bits. Address
0x0B is left unused because release 1.0's testbench writes ones there, and
to 0x41 and 0x7F, to show that writes to undefined addresses are ignored.

The strip writer latches ``TILE_CHECK`` into the strip's descriptor at the
opening, beside the budget, and read select hands it on with each grant.
The packer keeps it per output slot, like the last-tile flag, and writes it
into header word 1 bit 17. The header check is the XOR of the header bytes,
so it covers bit 17 like every other header bit. A write in the middle of a
strip therefore takes effect at the next strip opened, and all tiles of one
strip have the trailer or none has.

Link transmitter
~~~~~~~~~~~~~~~~

``lnk_tx`` reads bit 17 together with the tile's length when header word 1
arrives from the output memory. A 32-bit CRC register starts at 0xFFFFFFFF
and takes each nibble in the cycle it is launched, from word 0 on. After
the eighth nibble of the last payload word the transmitter launches the
register's own nibbles, top first, eight of them, each only when lnk_ready
allows as for any nibble. Feeding a CRC its own top nibble makes the update
a plain four-bit shift, so that is what the register does in these cycles,
and it ends at zero.

The shift register keeps the last payload word through the trailer, and the
next tile's word 0 waits in the prefetch register. The trailer is never
read from the memory, so the reader's word count and its last word are as
in release 1.0, 63 at most. Counting the trailer there would wrap 64 to 0
in six bits. The tile ends at the trailer's last nibble. There the sent
count steps, which releases the slot, and the CRC register goes back to
0xFFFFFFFF. A link reset during the trailer therefore finds the tile still
in progress, and it is sent again from word 0 with the CRC register back at
its initial value.

The choice between the shift register's and the CRC register's top nibble
is made before the lnk_d flops, so the paths from those flops to the pads
are release 1.0's. The flag reaches the link domain in the output memory
with its tile, so no clock crossing is added.

=========== ============= ==== ========= ===================================
Unit        Register      Bits Clock     Holds
=========== ============= ==== ========= ===================================
wic_cfg     tile_check    1    sys_clk   the register
strip_wr    open_check    1    sys_clk   the open strip's flag
strip_rd    strip_check   2    sys_clk   the flag of each closed strip
strip_rd    grant_check   1    sys_clk   the granted tile's flag
packer      slot_check    8    sys_clk   the flag of each output slot
lnk_tx      read_check    1    lnk_clk   bit 17 of the tile being read
lnk_tx      trailer       1    lnk_clk   the trailer is being sent
lnk_tx      crc           32   lnk_clk   the CRC, reset to all ones
lnk_tx      sent_step     1    lnk_clk   a tile's last nibble was launched
                                         in the cycle before (R7)
=========== ============= ==== ========= ===================================

These 48 flops are all that the change adds, and no register of release 1.0
changes its name, width or reset value. The top synthesises to 5,872 cells
against release 1.0's 5,596, pads and macros included, with 276 more
standard cells. The 47 registers of release 1.0 whose inputs change are
lnk_tx's shift register, its valid and last flags, the prefetch valid flag,
lnk_d, read_ahead and the sent count, the packer's header write data (bits
17 and 1), and bit 0 of the SPI read value, whose register mux gains
address 0x0C.

Link load
~~~~~~~~~

A tile is 256 pixels, so one is due every 12.05 us (602 lnk_clk cycles) at
21.25 Mpixel/s and every 10.24 us (512 cycles) at 25 Mpixel/s. The link runs
at 50 MHz in both speed grades and sends one nibble a cycle while lnk_ready
is high. The largest tile has 64 words with the trailer off and 65 with it
on.

============================= =========== ========== =========== ==========
Pixel rate                    21.25 Mpixel/s         25 Mpixel/s
----------------------------- ---------------------- ----------------------
Largest tile                  64 words    65 words   64 words    65 words
============================= =========== ========== =========== ==========
Tile period                   12.05 us    12.05 us   10.24 us    10.24 us
Time on the link              10.24 us    10.40 us   10.24 us    10.40 us
Link occupancy                85.0%       86.3%      100.0%      101.6%
lnk_clk cycles left per tile  90          82         0           -8
============================= =========== ========== =========== ==========

The cycles left are the formatter's room for throttling. At 21.25 Mpixel/s it
may hold lnk_ready low for about 82 cycles a tile on average, at the largest
budget and the full pixel rate, before the link falls behind the pixels. At
25 Mpixel/s there is no room, and with the trailer on at a budget above
244 bytes the link falls 8 cycles a tile behind the pixels. The line gap rule
of the interface document (section Pixel port) gives that time back, 16 lines
of W/64 pixel cycles for each strip of W/16 tiles. The interface bounds
neither the load nor the throttling. The table is printed by the model's
``check_trailer.py``.

Link reset at a tile's last nibble
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link reset is asserted asynchronously. In release 1.0 the sent count steps
when a tile's last nibble is launched, so a link reset in the lnk_clk cycle
after that clears lnk_valid before the formatter takes the nibble while the
tile already counts as sent: the tile arrives one nibble short and is not
sent again (design review, case R7). The window is one lnk_clk cycle in each
tile's 24 to 520. Release 1.1 steps the sent count a cycle later, at the
edge where the formatter takes the last nibble, from a flag that the link
reset clears, and the reader follows the same flag. A link reset in that
cycle now has the tile sent again from word 0, and the stream is otherwise
unchanged. What stays is a race at that one edge, as with any reset that is
asserted asynchronously: a reset that arrives within the difference between
its delay to the flag and its delay through the lnk_valid pad to the
formatter can still have the tile lost or sent twice. That difference has
not been measured.

Delivery
~~~~~~~~

Release 1.1 delivered the tile check as an ECO on release 1.0's routed
chip, with the RTL change as a patch and its own sign-off level
``wic_chip_tile_crc``. Its scripts and record stand at its own commit (the
README names it, and runs/chip_13.rst holds the record). From release 2.0
on the tile check is part of the RTL, and the chip is laid out from it.

14. Synchronous link reset
--------------------------

Release 1.1 asserts the link reset from ``CTRL.LNK_RST`` asynchronously:
the bit clears both stages of the soft link reset synchroniser at once, so
the reset reaches the link's flops at any point of the lnk_clk cycle. When
that point is the edge where the formatter takes a tile's last nibble, the
sent count, lnk_valid and the reader can see the reset on different sides
of the edge, and the tile is lost or sent twice (design review, case R7).
Release 1.2 asserts the link reset on lnk_clk edges and delivers the fix as
a metal-only ECO on release 1.1's routed chip. The stream is release 1.1's.

Function
~~~~~~~~

The soft link reset synchroniser keeps its two flops and its test-mode
bypass. Its flops are reset by sys_rst_n alone, and the first stage samples
sys_rst_n and (test_mode or not lnk_clear), which is not lnk_clear in the
functional mode. The link is therefore reset just after the second lnk_clk
edge that sees ``CTRL.LNK_RST`` and released the same way after the bit is
cleared. Every soft-reset flop of the link takes its last clocked update at
that edge and is cleared before the next.

The output flops (lnk_d, lnk_valid) and the flag that steps the sent count
are not cleared by the link reset. They take it through their D pins at the
next edge, where the cleared sender gives no launch, and only sys_rst_n
resets them. The nibble launched at the edge before the reset is therefore
still offered, and lnk_valid falls at the edge after it. Either that nibble
was the tile's last, so the formatter takes it and the sent count steps
with it, or the tile starts again at word 0. Cleared at once like the rest,
lnk_valid would reach its pin through the output hold delays and the pad
14 ns after lnk_fclk at the slow corner, 2 ns later than the interface
allows, and a formatter could take the last nibble while the sent count no
longer steps for it. The delay-annotated sweep of the reset's arrival
showed this on the first version of the ECO (run chip_14).

The host rule and the two cases in which the formatter stops lnk_clk are
given in the interface document (Stream link). sys_rst_n still resets every
domain asynchronously. The pixel reset is not changed, since its receiver
restarts at the next rising edge of pix_fval and the FIFO's sys_clk side is
held clear for the whole pulse, so it has no tile boundary to race.

Crossing and timing
~~~~~~~~~~~~~~~~~~~

``lnk_clear`` is a level from sys_clk into the first stage on lnk_clk, so
its crossing scheme changes from reset to synchroniser. The link reset now
leaves the synchroniser on a lnk_clk edge, so its way through the reset
pins of the sender's flops to the D pins of the output flops is a clocked
path. Timing leaves reset-to-output arcs out unless asked, so the flat
timing times that path with them in. The path is held by
the existing sys_clk to lnk_clk bound. In the capture mode test_mode is 1,
which blocks lnk_clear at the gate, and the first stage samples sys_rst_n
from the pad. No new timed path between the sys_clk and link branches is
therefore made in capture, and the path from sys_rst_n has the tester's
input budget of 5 ns behind it. The stages stay scan flops, with stage 2
after stage 1 on the chain.

Delivery
~~~~~~~~

Release 1.2 delivered the synchronous link reset as a metal-only ECO on
release 1.1's routed chip, with its own sign-off level
``wic_chip_link_reset`` (runs/chip_14.rst and runs/chip_15.rst). From
release 2.0 on it is part of the RTL.
