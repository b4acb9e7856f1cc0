Roscoff-WIC interface
=====================

This document gives what is seen at the chip's pins, in its registers and on
the lane's ports, fully enough to verify the chip from. The behaviour behind
it is in the specification (doc/specification.rst). Positions count from the
south-west corner, and the pad list (pads/wic_chip_pads.tsv) gives every pad
with its cell, ring position and package lead.

Chip pins
---------

=============== === ======= ========== ===========================================
Pin             Dir Pad     Clock      Meaning
=============== === ======= ========== ===========================================
pix_clk         in  W04     pix_clk    camera pixel clock, up to 21.25 MHz
pix_d[5:0]      in  W01-W07 pix_clk    pixel bits 5-0 at the rising edge, 11-6 at
                                       the falling edge
pix_lval        in  W08     pix_clk    line valid, sampled at the rising edge
pix_fval        in  W09     pix_clk    frame valid, sampled at the rising edge
lnk_clk         in  N03     lnk_clk    formatter's clock, 50 MHz
lnk_d[3:0]      out W12...  lnk_fclk   stream nibble
lnk_valid       out W11     lnk_fclk   nibble valid
lnk_ready       in  W10     lnk_clk    formatter can take nibbles
lnk_fclk        out W14     -          lnk_clk forwarded, not inverted
spi_sclk        in  N06     spi_sclk   SPI clock, 10 MHz at most
spi_cs_n        in  N07     spi_sclk   SPI select, low active
spi_mosi        in  N08     spi_sclk   SPI data in
spi_miso        out N09     spi_sclk   SPI data out
spi_irq         out N10     async      interrupt, high active
sys_clk         in  S07     sys_clk    core clock, 85 MHz (25 MHz in shift)
sys_rst_n       in  S05     async      reset, low active
sys_frame_done  out S09     async      a frame has been sent
sys_error       out S10     async      OR of STATUS bits 2-0 (OVERRUN,
                                       LINE_LEN, FIFO_OVF)
test_mode       in  S11     static     1 in test modes
scan_en         in  S12     sys_clk    1 while shifting
scan_in[3:0]    in  E05-E08 sys_clk    scan chain inputs
scan_out[3:0]   out E09-E12 sys_clk    scan chain outputs
=============== === ======= ========== ===========================================

Board timing
~~~~~~~~~~~~

=============== ===========================================================
Port            Budget at the pins
=============== ===========================================================
pix_d           valid from 9 ns after to 2 ns after each edge of pix_clk
                (input delay 9 ns maximum, 2 ns minimum, both edges)
pix_lval, fval  the same, rising edge only
lnk_d, valid    output delay 8 ns before, held 2 ns after, each rising edge
                of lnk_fclk, into 10 pF
lnk_ready       input delay 9 ns after each rising edge of lnk_clk
spi_mosi, cs_n  input delay 40 ns after the rising edge of spi_sclk
spi_miso        output delay 50 ns to the next rising edge of spi_sclk
every output    10 pF board load
=============== ===========================================================

What the released layout needs and gives at these pins, against each
budget, is measured in the board timing sheet.

Test timing
~~~~~~~~~~~

In the shift mode test_mode and scan_en are held high and sys_clk runs at
40 ns from the tester. The tester changes every input, sys_rst_n and scan_in
included, between 5 and 10 ns after each rising edge of sys_clk at the pins,
and strobes the outputs (scan_out) at the end of the cycle; they are valid
from 10 ns before the next rising edge. The 5 ns covers the clock tree's
latency inside the chip, so that scan inputs meet hold and reset releases meet
removal at every flop. Each scan_out pin shows its chain's bit only while
scan_en is high and reads 0 otherwise, so in the functional mode the scan
outputs hold still. After a capture cycle with scan_en low, the tester raises
scan_en in the same window, 5 to 10 ns after the capture edge, and the first
bit of the unload is valid at the end of that cycle.

Pixel port
----------

A pixel is transferred in each pix_clk cycle whose rising edge sees pix_lval
and pix_fval high. Its bits 5 to 0 are on pix_d at that rising edge and its
bits 11 to 6 at the falling edge that follows. Lines are at most 1,024
pixels, in raster order. pix_lval must be low for at least one rising edge
between lines and pix_fval for at least two between frames. A frame begins
with the rise of pix_fval and ends with its fall. pix_fval must rise at least
one rising edge of pix_clk before the first pixel of the frame, because a
pixel in the cycle of the rise is dropped (the line then comes out one pixel
short and sets LINE_LEN). pix_clk may stop after giving two rising edges
with pix_fval low at the end of a frame, and that frame is then coded and
sent as usual.

The width is configured (``WIDTH``); the height is not, and any number of
lines is allowed. At the full rate of one pixel every four sys_clk cycles,
the camera must keep to the blanking below after a frame of width W and
height H that is followed by a frame of width W'. Blank lines are counted at
width W.

=================================== ======================== ========================
Rule                                sys_clk 11.764 ns,       sys_clk 10.0 ns,
                                    21.25 Mpixel/s           25 Mpixel/s
=================================== ======================== ========================
pix_fval low after the frame        (16 - H mod 16) mod 16   (16 - H mod 16) mod 16
                                    lines                    lines
Added when W' is less than W        16 lines of W - W'       16 lines of W - W'
                                    pixels                   pixels
pix_lval low between lines          1 cycle                  1 cycle, and W/64 cycles
                                                             rounded up while
                                                             ``TILE_CHECK`` is set with
                                                             a budget above 244 bytes
=================================== ======================== ========================

For example, a 40-line frame needs 8 lines of blanking before a frame of the
same width, and a 32-line frame of width 1,024 needs 8 lines of width 1,024
before a 512-wide frame. At 25 Mpixel/s a 1,024-wide frame with the tile
check on at budget 248 needs pix_lval low for 16 cycles between lines. The
line rule is needed because a tile of 65 words takes 10.40 us on the link
against 10.24 us for its 256 pixels, so every 1,024-wide strip would leave
the link 1,024 sys_clk cycles further behind, and frame blanking cannot win
that back inside a tall frame. Without the trailer a tile has at most 64
words and the link just keeps up. With less blanking, a strip of the next
frame can be discarded (OVERRUN). Holding lnk_ready low for long has the
same effect, since tiles then wait for their output slots. The reference
model checks these rules at both core clocks (model/README.rst, section
Blanking).

Stream link
-----------

A nibble is transferred at each rising edge of lnk_fclk at which lnk_valid is
high, and the formatter must take every such nibble. The transmitter
launches a nibble on a rising edge of lnk_clk only if lnk_ready was high at
the rising edge before it. After the formatter lowers lnk_ready it therefore
receives at most two more nibbles, and it must keep room for them. lnk_ready
may change at any rising edge of lnk_clk and may stay low for any time.

lnk_d and lnk_valid change at least 2 ns after a rising edge of lnk_fclk at
the pins and are valid 8 ns before the next one, whatever the duty cycle of
lnk_clk.

Stream format
~~~~~~~~~~~~~

The stream is a sequence of tiles in raster order, strip by strip, each
sent as 32-bit words, most significant nibble first. Tiles follow each other
without a gap when they are ready.

====== ======= ==============================================================
Word   Bits    Field
====== ======= ==============================================================
0      31-16   sync word 0xA5C3
0      15-8    frame number, from 0 after sys_rst_n, modulo 256
0      7-0     strip number within the frame, from 0, modulo 256
1      31-24   tile column, 0 to 63
1      23-20   top bit plane N, 0 to 15
1      19-18   0
1      17      release 1.1: 1 when a trailer word follows the payload, as
               set by ``TILE_CHECK`` for the tile's strip (0 in release 1.0)
1      16      1 on the last tile of a frame
1      15-8    payload bytes, 1 to 248
1      7-0     header check: XOR of the seven bytes above (word 0 bits 31-24,
               23-16, 15-8, 7-0 and word 1 bits 31-24, 23-16, 15-8)
2...   31-0    payload, ceil(bytes / 4) words, first coded bit in bit 31 of
               word 2, padded with zeros
last   31-0    release 1.1, only when word 1 bit 17 is set: trailer, the CRC
               of the tile's words before it
====== ======= ==============================================================

A tile therefore has 2 + ceil(bytes / 4) words, 3 to 64, and one more with
the trailer, 4 to 65. The strip number counts discarded strips, so a gap in
it shows an overrun. The payload is decoded by the passes of the
specification, section 6, starting from plane N with the tile's budget
unknown: the decoder stops where the payload ends.

Trailer (release 1.1). The trailer is the CRC-32/MPEG-2 of every nibble
that the tile sent before it, header words included, in the order they
were sent. Its parameters are polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection of input or output, and no final XOR, and the CRC
of the ASCII string "123456789" is 0x0376E6E7. It is sent most significant
nibble first like any word, so the same CRC run over the whole tile,
trailer included, leaves zero. For example, the tile 0xA5C30000,
0x00520430, 0x9C400000 (column 0, plane 5, 4 bytes, trailer on) is followed
by the trailer 0x35882D0F. The trailer's nibbles wait for lnk_ready like any
others, and the tile ends with the trailer's last nibble.

Link reset. While ``CTRL.LNK_RST`` is set lnk_valid is low. On release the
tile that was in progress is sent again from word 0, so the formatter must
drop a tile that it received in part before a reset. In release 1.1 this
holds during the trailer too: the tile is sent again from word 0 with its
whole trailer. In release 1.0 a reset that arrives within one lnk_clk cycle
after the tile's last nibble was launched can take lnk_valid low before the
formatter takes that nibble, while the tile already counts as sent, and the
tile is then not sent again. Release 1.1 counts the tile as sent only at the
edge where the formatter takes its last nibble, so such a reset has the tile
sent again; a reset that arrives at that edge itself races with it
(specification, section 13).

Release 1.2 takes the link reset on lnk_clk edges. Once ``CTRL.LNK_RST`` is
set, the link is reset just after the second rising edge of lnk_clk that
sees it, and it is released the same way after the bit is cleared. The
nibble launched at that second edge is still offered, and lnk_valid falls
at the next one. If that nibble is the tile's last, the formatter takes it
and the tile counts as sent. Otherwise the tile is sent again from word 0.
The host must hold the bit until lnk_clk has given at least three rising
edges.
Two register writes, which take about 2.5 us over SPI, do so whenever
lnk_clk runs. A formatter that stops lnk_clk changes what a reset does:

* A pulse of ``CTRL.LNK_RST`` made while lnk_clk is stopped, with the
  clearing write ending at least 12 sys_clk cycles before lnk_clk starts
  again, is ignored. When lnk_clk starts again the link goes on with the
  tile where it stopped.
* A bit that is still set when lnk_clk starts again resets the link at the
  second rising edge after the restart, so at most two more nibbles of the
  current tile are launched before lnk_valid falls. The tile is then sent
  again from word 0 unless the second of them was its last.

Release 1.1 reset the link in both cases, since it asserted the reset
without lnk_clk (specification, section 14).

SPI
---

The SPI slave works in mode 0: spi_sclk idles low, and spi_mosi is sampled
on the rising edge. One transfer accesses one 16-bit register, most
significant bit first:

========== ================================================================
Rising     Content
edges
========== ================================================================
1-8        command: bit 7 is 1 for a read, bits 6-0 the address
9-24       write: data bits 15-0 on spi_mosi
9-16       read: turnaround, spi_mosi ignored
17-32      read: data bits 15-0, sampled by the host from spi_miso
========== ================================================================

spi_miso is launched on the rising edge of spi_sclk before the one at which
the host samples it (bit 15 is launched at rising edge 16), and is 0 at all
other times. A write is performed after rising edge 24, a read samples the
register between rising edges 8 and 16. Edges past 24 (write) or 32 (read)
are ignored. spi_cs_n must stay high for at least one spi_sclk period
between transfers.

The first transfer after sys_rst_n is released, or after spi_cs_n rises, is
decoded from its first bit, because the bit counter is reset asynchronously
while spi_cs_n is high (in test mode spi_cs_n does not reset it, so that scan
can shift through it). Write data bits 15 to 8 are ignored, since no register
has writable bits there. A read returns zeros if the register value has not
reached the SPI side by rising edge 16, which cannot happen with sys_clk
running at its specified rate.

Registers
---------

Reads of other addresses return 0, and writes to them are ignored. W1C bits
are cleared by writing 1.

======= ============ ====== ======= ==============================================
Address Name         Bits   Reset   Meaning
======= ============ ====== ======= ==============================================
0x00    ID           15-0   0x5743  read only
0x01    CTRL         0      0       PIX_RST: hold the pixel receiver in reset
\                    1      0       LNK_RST: hold the link transmitter in reset;
                                    release 1.2 takes it on lnk_clk edges
                                    (Stream link)
0x02    WIDTH        5-0    63      tiles per strip minus one; width is
                                    16 x (WIDTH + 1) pixels
0x03    BUDGET       7-0    248     bytes per tile; taken as 16 below 16 and as
                                    248 above 248 when a strip opens
0x04    STATUS       0      0       OVERRUN, W1C: a strip was discarded
                                    because its buffer was not free
\                    1      0       LINE_LEN, W1C: a line of another length than
                                    the width
\                    2      0       FIFO_OVF, W1C: the pixel FIFO was full
\                    3      0       SLOT_STALL, W1C: a tile waited for its slot
                                    while a lane was idle; set in normal
                                    running at the full rate
\                    4      0       FRAME_DONE, W1C: a frame has been sent
\                    8      0       level of sys_frame_done, read only
0x05    IRQ_EN       0      0       spi_irq follows FRAME_DONE
\                    1      0       spi_irq follows any of STATUS bits 2-0
0x06    FRAMES       15-0   0       frames sent, read only
0x07    TILES        15-0   0       tiles sent, read only
0x08    DROPS        15-0   0       strips discarded because their buffer
                                    was not free, read only
0x09    TILE_CYCLES  15-0   0       most cycles a lane spent on one tile; a
                                    write clears it
0x0A    LANES        3-0    4       NUM_LANES, read only
0x0C    TILE_CHECK   0      0       release 1.1: the tiles of each strip
                                    opened while it is 1 end with a trailer
                                    word (stream format)
======= ============ ====== ======= ==============================================

Release 1.1 adds ``TILE_CHECK`` and leaves ``CTRL`` with only its two
reset bits, since a release 1.0 host may write ones into CTRL's other bits
and rewrites the whole of CTRL to pulse a reset. Such a host never turns the
trailer on, and its stream stays release 1.0's bit for bit. Address 0x0B
stays unused.

sys_error is the OR of STATUS bits 2 to 0. SLOT_STALL is a load
indication and sets neither sys_error nor the error interrupt. spi_irq is
(FRAME_DONE and IRQ_EN[0]) or (sys_error and IRQ_EN[1]).

Where requests meet
-------------------

============================================ ===================================
Case                                         Outcome
============================================ ===================================
A status event and a W1C write of the same   the bit stays set: the event wins
bit in one cycle
A write to TILE_CYCLES in the cycle a lane   the register is cleared; the
ends a tile                                  tile's count is lost
Two lanes have a coded word in one cycle     round robin from the lane after
                                             the last one served; the order is
                                             free, since each goes to its own slot
Two lanes idle when a tile is ready          the lower-numbered lane takes it
A lane ends a tile while the packer writes   the header waits; published order
another lane's header                        is by tile number whatever the order
                                             of completion
A strip must open while its buffer is read   the whole strip is discarded
                                             (OVERRUN)
A pixel reset while a strip is open          the strip is discarded, the buffer
                                             is reused
Frame start while sys_frame_done is high     it falls 16 cycles after it rose,
within 16 cycles of its rise                 or at that start if later
The frame's last strip is discarded          no frame done for that frame
Register write to WIDTH or BUDGET while a    takes effect at the next strip
strip is open                                opened
Release 1.1: write to TILE_CHECK while a     takes effect at the next strip
strip is open                                opened; a strip's tiles all
                                             have the trailer or none has
Release 1.1: link reset during a trailer     the tile is sent again from word
                                             0, trailer included
Release 1.1: lnk_ready low during a trailer  the trailer waits as any nibble
                                             does, at most two more nibbles
                                             follow
Release 1.2: CTRL.LNK_RST pulsed while       ignored; the tile goes on where
lnk_clk is stopped                           it stopped
Release 1.2: CTRL.LNK_RST held across a      the link is reset at the second
restart of lnk_clk                           rising edge, after at most two
                                             nibbles, and the tile is sent
                                             again from word 0
============================================ ===================================

Lane ports
----------

The lane, wic_lane, is a hardened block of the chip. All its ports are on
clk. A tile is granted with sd_start; the lane then pulls its 64 strip words,
codes the tile, hands its payload words over the ``cb_`` ports and reports the end on the ``st_`` ports.

=============== === ===== ===================================================
Port            Dir Bits  Meaning
=============== === ===== ===================================================
clk             in  1     core clock
rst_n           in  1     reset, low active, synchronous release at the top
test_mode       in  1     static test mode
scan_en         in  1     scan shift enable
scan_in         in  4     scan segment inputs
scan_out        out 4     scan segment outputs (tied low in the RTL)
sd_req          out 1     the lane is idle and wants a tile
sd_start        in  1     a tile is granted in this cycle
cfg_budget      in  8     the tile's byte budget, valid with sd_start
sd_pull         out 1     read the next strip word of the tile
sd_valid        in  1     sd_data holds the word pulled in the cycle before
sd_data         in  64    strip word, four pixels
cb_valid        out 1     cb_data holds a payload word
cb_data         out 32    payload word
cb_ready        in  1     the packer takes cb_data in this cycle
st_done         out 1     the tile has ended; every payload word was taken
st_plane        out 4     top bit plane N, valid with st_done
st_bytes        out 8     payload bytes, valid with st_done
=============== === ===== ===================================================

sd_req is high from reset or the end of a tile until the cycle of sd_start.
The lane pulls at most one word a cycle and exactly 64 a tile; sd_valid
follows each pull by one cycle and is never high otherwise. st_done is one
cycle high after the last payload word was taken, and sd_req rises in the
following cycle at the earliest. A lane never raises cb_valid outside a tile
and holds cb_data while cb_valid is high and cb_ready low.

Lane port budgets are derived in signoff/wic_lane.toml from the top's paths:
sd_data arrives late (the strip read), and the other ports are registered on
both sides.
