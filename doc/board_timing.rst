Board timing
============

This sheet gives the timing of Roscoff-WIC's pins as the camera, formatter
and tester boards see them. Every figure is measured on the released layout
by the flat timing of the chip with its four lanes, pad cells and extracted
parasitics (make flat-timing), at the slow corner (1.08 V core, 3.0 V I/O,
125 C, maximum RC) and the fast corner (1.32 V, 3.6 V, -40 C, minimum RC),
with 5% on-chip variation. Times are taken at the pins as the constraints
define them. An input's clock and data are referenced at the board's
driver, which the timing models as an sg13g2_buf_4, and every output drives
10 pF. The budgets are those of the interface document, sections "Board
timing" and "Test timing".

Setup is the time before the capturing clock edge by which a pin must be
stable, and hold the time after it for which the pin must stay. A negative
hold means that the pin may already change that long before the edge. Both
already contain the clock uncertainty of the specification (3% of the
period for setup, 50 ps for hold), and the margin is what the measured
figure leaves of the budget.

A pin's net inside the chip is its bond pad, which joins the pad cell, and
the timing takes the bond pad as a point of that net, so the net carries no
wire capacitance, as in the sign-off. The pad ring draws each signal port as
a 70 um Metal5 square over its bond pad, and the extraction, whose rules
hold only a 0.2 um wire on that layer, gave each square 0.39 pF to ground.
Release 1.0's hand-off and the flat timing at its own commit still carry
that, which made the sys_clk pad's input 0.42 ns slower at the slow corner
than here. The bond pad's real capacitance to the substrate, about 0.1 pF
by the kit's layer capacitance, is left out. Put on every pad's net, it
would take at most 0.2 ns from a margin of this sheet, the most from
lnk_fclk in the shift mode (1.09 to 0.89 ns at the slow corner).

At the fast corner the kit's SRAM views are characterised at -55 C, while
the cells and pads are timed at -40 C. In these views colder is faster.
From the slow view to the typical one and on to the fast one, a strip
SRAM's clock-to-output falls from 9.0 to 5.4 to 3.3 ns, and every hold
constraint at the inputs of all three SRAM types falls with it (the
address's from 0.85 to 0.52 to 0.34 ns at 50 ps slews). At -40 C an SRAM's
outputs therefore change a little later than timed, which only adds to the
hold margin of paths out of it. Its inputs need to be held a little longer
than timed, and the hold margins into it do not cover that. The kit has no
view at -40 C. If the whole fall of the hold constraints between the
typical and the fast view (at most 0.23 ns for slews of 20 to 100 ps) came
from temperature, 15 C would be worth about 0.04 ns, against a worst hold
margin into an SRAM of 0.083 ns (a lane's tile SRAM, data input), which a
timing session on this sheet's netlists and parasitics found. No pin of
this sheet is timed through an SRAM.

.. begin generated source

The tables of this sheet were written by scripts/board_timing.py (make board-timing) from the flat timing of release 2.2's chip in run chip_24, at commit 799989100fa6, in the modes func, shift, capture at the slow and fast corners.

.. flat input wic_chip.v sha256 33a6600012c53aea89161053749d28d73086a59053488b11c0961eadf9406286
.. flat input wic_lane.v sha256 dfda9967e76e943d861660a9f7ac92cc67fbca7711ccd7ff9d51ebd835795782
.. flat input wic_chip_slow.spef sha256 c8f71e01323595ee318b59b2cebc752945720af285e38d81423686a31985021d
.. flat input wic_chip_fast.spef sha256 f4816ea788013153a99b58fdaaec5f79fb567f77fec6e70ba18d4472452d8965
.. flat input wic_lane_slow.spef sha256 de16f540f442164f784f49a16e7b31e69240a97137c23bbf745f39e6a2d70d18
.. flat input wic_lane_fast.spef sha256 bff0ee2ff1013495717e4ebe19b185968dee6df6939bee07ddb2db84d99db779
.. flat modes func shift capture

.. end generated source

Pixel port
----------

The camera drives pix_d, pix_lval and pix_fval from pix_clk, at most
21.25 MHz (47.058 ns). Bits 5 to 0 of a pixel are captured at the rising
edge of pix_clk and bits 11 to 6 at the falling edge, while pix_lval and
pix_fval are captured at the rising edge only. The budget lets every pixel
input change between 2 ns and 9 ns after either edge, which leaves a DDR bit
14.53 ns of setup and 2 ns of hold at a 50% duty cycle.

.. begin generated pixel

=================== ====== ========== ====== ========= ======
Pin, capturing edge Corner Setup (ns) Margin Hold (ns) Margin
=================== ====== ========== ====== ========= ======
pix_d, rising edge  slow   1.90       12.63  0.99      1.01
pix_d, falling edge slow   2.05       12.48  1.00      1.00
pix_lval            slow   1.80       36.26  0.90      1.10
pix_fval            slow   1.50       36.56  1.11      0.89
pix_d, rising edge  fast   1.58       12.95  0.51      1.49
pix_d, falling edge fast   1.64       12.89  0.50      1.50
pix_lval            fast   1.54       36.52  0.42      1.58
pix_fval            fast   1.40       36.66  0.53      1.47
=================== ====== ========== ====== ========= ======

.. end generated pixel

The timing takes a 50% duty cycle. A pix_clk whose high and low phases
differ takes the difference from the setup of one edge, so the smaller
setup margin of pix_d is also the duty-cycle distortion that the port
tolerates.

Stream link
-----------

The formatter supplies lnk_clk at 50 MHz. The chip launches lnk_d and
lnk_valid at rising edges of lnk_clk and forwards lnk_clk on lnk_fclk
without inversion, and the formatter samples at the next rising edge of
lnk_fclk. The table gives the earliest and latest change of lnk_d and
lnk_valid after a rising edge of lnk_fclk at the pins, into 10 pF, and the
setup and hold that follow at the formatter. The budget is 8 ns of setup
and 2 ns of hold.

.. begin generated stream

====== =============== ============= =============== ====== ============== ======
Corner Earliest change Latest change Formatter setup Margin Formatter hold Margin
====== =============== ============= =============== ====== ============== ======
slow   8.29            11.29         8.71            0.71   8.29           6.29
fast   3.19            5.06          14.94           6.94   3.19           1.19
====== =============== ============= =============== ====== ============== ======

.. end generated stream

lnk_fclk follows lnk_clk through the clock pad, the link's clock tree and
the 30 mA output pad. Its delay from lnk_clk at the pins is:

.. begin generated forwarded

====== ============= ============
Corner Shortest (ns) Longest (ns)
====== ============= ============
slow   5.65          6.31
fast   2.43          2.71
====== ============= ============

.. end generated forwarded

lnk_ready is sampled at every rising edge of lnk_clk, with a budget of 9 ns
after the edge before it:

.. begin generated ready

========= ====== ========== ====== ========= ======
Pin       Corner Setup (ns) Margin Hold (ns) Margin
========= ====== ========== ====== ========= ======
lnk_ready slow   2.61       8.39   -0.55     0.55
lnk_ready fast   1.44       9.56   -0.24     0.24
========= ====== ========== ====== ========= ======

.. end generated ready

The transmitter launches a nibble at a rising edge of lnk_clk only if
lnk_ready was high at the edge before, so two nibbles can still follow a
fall of lnk_ready. In the example below the formatter lowers lnk_ready
after edge n, and edge n + 1 is the first to sample it low.

=========== ============= ======================== ===========================
lnk_clk     lnk_ready     Launched at this edge    Taken by the formatter at
edge        sampled                                this edge of lnk_fclk
=========== ============= ======================== ===========================
n           high          nibble A                 the nibble of edge n - 1
n + 1       low           nibble B                 A
n + 2       low           none                     B
n + 3       low           none                     none
=========== ============= ======================== ===========================

The formatter must therefore keep room for two nibbles when it lowers
lnk_ready.

SPI
---

The SPI slave works in mode 0 at up to 10 MHz. spi_mosi and spi_cs_n are
sampled at the rising edge of spi_sclk, with a budget of 40 ns after the
rising edge before it. The figures of spi_cs_n are the recovery and removal
of the SPI bit counter, which spi_cs_n resets while it is high.

.. begin generated spi

======== ====== ========== ====== ========= ======
Pin      Corner Setup (ns) Margin Hold (ns) Margin
======== ====== ========== ====== ========= ======
spi_mosi slow   4.83       55.17  -0.40     0.40
spi_cs_n slow   4.54       55.46  -0.89     0.89
spi_mosi fast   3.76       56.24  -0.17     0.17
spi_cs_n fast   3.61       56.39  -0.33     0.33
======== ====== ========== ====== ========= ======

.. end generated spi

spi_miso is launched at a rising edge of spi_sclk and sampled by the host at
the next one, with a budget of 50 ns before it. The table gives its change
after the launching edge and the setup that the host is left with.

.. begin generated miso

====== =============== ============= ========== ======
Corner Earliest change Latest change Host setup Margin
====== =============== ============= ========== ======
slow   10.66           15.35         84.65      34.65
fast   4.34            8.16          91.84      41.84
====== =============== ============= ========== ======

.. end generated miso

In a read, rising edges 9 to 16 are the turnaround byte. The host keeps
clocking, spi_mosi is ignored and spi_miso stays low, and bit 15 of the
register is launched at edge 16 (interface document, section "SPI").

Core clock, reset and status
----------------------------

sys_clk runs at 85 MHz (11.764 ns) in normal operation and at 25 MHz from
the tester. The timing takes a 50% duty cycle and 0.353 ns of setup
uncertainty, within which the board's clock jitter must stay. The table
gives the clock's insertion delay from its pin to the clock pins of the
flops and SRAMs, the chip's worst setup and hold margins at 85 MHz, and the
latest arrival of sys_rst_n at a reset synchroniser or at a flop that it
resets directly.

.. begin generated core

====== ========================= ======= ============ =========== ===================== ======
Corner Clock insertion, shortest Longest Setup margin Hold margin Reset arrival, latest Margin
====== ========================= ======= ============ =========== ===================== ======
slow   1.72                      4.14    0.43         0.28        2.44                  9.07
fast   0.72                      1.69    4.34         0.07        0.98                  10.69
====== ========================= ======= ============ =========== ===================== ======

.. end generated core

sys_rst_n is asserted asynchronously and released through a two-stage
synchroniser in each domain (specification, section 2), so its release
needs no timing to any clock in normal operation. The constraints bound its
arrival at every synchroniser and reset pin to one core period, and the
margin above is measured against that bound. The board must hold sys_rst_n
low for at least one sys_clk period (11.764 ns), so that the reset has
reached every flop before it is released. The timing checks no pulse width
at the reset pins, so this figure is our rule and not a measured limit. It
is several times the latest arrival above.

sys_frame_done, sys_error and spi_irq are levels from flops on sys_clk,
which the board reads without a clock. The table gives their earliest and
latest change after a rising edge of sys_clk at its pin, into 10 pF. The
bound and its margin are those of the constraints, which count from the
flop's clock pin.

.. begin generated status

============== ====== =============== ============= ===== ======
Pin            Corner Earliest change Latest change Bound Margin
============== ====== =============== ============= ===== ======
sys_frame_done slow   14.18           15.96         23.50 11.58
sys_error      slow   13.24           15.30         23.50 12.20
spi_irq        slow   12.65           14.28         23.50 13.23
sys_frame_done fast   5.75            6.59          23.50 18.58
sys_error      fast   5.45            6.37          23.50 18.78
spi_irq        fast   5.24            6.03          23.50 19.13
============== ====== =============== ============= ===== ======

.. end generated status

Supplies and pads
-----------------

The core supply VDD is 1.2 V (1.08 V to 1.32 V) and the pad supply IOVDD
3.3 V (3.0 V to 3.6 V), the ranges of the corners above. Every supply pad
must be bonded.

.. begin generated supplies

====== ==== ======================================
Supply Pads Ring positions
====== ==== ======================================
IOVDD  6    E04, E13, N02, N13, S02, S15
IOVSS  6    E03, E14, N01, N14, S01, S16
VDD    8    E02, E15, N05, N11, N15, S04, S08, S13
VSS    8    E01, E16, N04, N12, N16, S03, S06, S14
====== ==== ======================================

The sign-off's power on its workload at the typical corner is 34.81 mW, of which 11.51 mW is in the pad cells.

.. end generated supplies

Inputs are the kit's plain input pads. Outputs drive 4 mA, 16 mA or 30 mA,
as below. Every output is timed into 10 pF. This is above the maximum
capacitance that the pads' Liberty gives at the slow corner, but inside its
delay tables, which reach 10 pF for the 4 mA pad, 15 pF for the 16 mA pad
and 30 pF for the 30 mA pad.

.. begin generated pads

=================== ===== =================================================================================================================================================================================================================================
Pad cell            Drive Pins
=================== ===== =================================================================================================================================================================================================================================
sg13g2_IOPadIn      input pix_d[0], pix_d[1], pix_d[2], pix_clk, pix_d[3], pix_d[4], pix_d[5], pix_lval, pix_fval, lnk_ready, lnk_clk, spi_sclk, spi_cs_n, spi_mosi, scan_in[0], scan_in[1], scan_in[2], scan_in[3], sys_rst_n, sys_clk, test_mode, scan_en
sg13g2_IOPadOut16mA 16 mA scan_out[0], scan_out[1], scan_out[2], scan_out[3]
sg13g2_IOPadOut30mA 30 mA lnk_valid, lnk_d[0], lnk_d[1], lnk_fclk, lnk_d[2], lnk_d[3]
sg13g2_IOPadOut4mA  4 mA  spi_miso, spi_irq, sys_frame_done, sys_error
=================== ===== =================================================================================================================================================================================================================================

.. end generated pads

Tester
------

In the shift and capture modes the tester holds test_mode high, drives
sys_clk at 40 ns, changes every input between 5 ns and 10 ns after each
rising edge of sys_clk and strobes the outputs at the end of the cycle
(interface document, section "Test timing"). scan_en is high in shift and
low in capture. Each input may change anywhere in the window below, counted
from each rising edge of sys_clk, and the margins are those left to the
tester's 5 ns and 10 ns.

.. begin generated tester_inputs

======= ========= ====== ================ ====== ============= ======
Mode    Pin       Corner Earliest change  Margin Latest change Margin
======= ========= ====== ================ ====== ============= ======
shift   scan_in   slow   2.48             2.52   38.77         28.77
shift   scan_in   fast   1.13             3.87   38.99         28.99
shift   sys_rst_n slow   2.64             2.36   19.13         9.13
shift   sys_rst_n fast   1.11             3.89   19.05         9.05
shift   pix_d     slow   2.58             2.42   19.60         9.60
shift   pix_d     fast   1.21             3.79   19.21         9.21
shift   pix_lval  slow   2.49             2.51   39.86         29.86
shift   pix_lval  fast   1.12             3.88   39.30         29.30
shift   pix_fval  slow   2.70             2.30   40.15         30.15
shift   pix_fval  fast   1.23             3.77   39.45         29.45
shift   lnk_ready slow   1.36             3.64   38.52         28.52
shift   lnk_ready fast   0.59             4.41   38.71         28.71
shift   spi_cs_n  slow   held by the mode
shift   spi_cs_n  fast   held by the mode
shift   spi_mosi  slow   1.81             3.19   38.97         28.97
shift   spi_mosi  fast   0.78             4.22   38.90         28.90
capture scan_in   slow   2.48             2.52   38.77         28.77
capture scan_in   fast   1.13             3.87   38.99         28.99
capture sys_rst_n slow   2.64             2.36   19.13         9.13
capture sys_rst_n fast   1.11             3.89   19.05         9.05
capture pix_d     slow   2.58             2.42   19.60         9.60
capture pix_d     fast   1.21             3.79   19.21         9.21
capture pix_lval  slow   2.49             2.51   39.86         29.86
capture pix_lval  fast   1.12             3.88   39.30         29.30
capture pix_fval  slow   2.70             2.30   40.15         30.15
capture pix_fval  fast   1.23             3.77   39.45         29.45
capture lnk_ready slow   1.36             3.64   38.52         28.52
capture lnk_ready fast   0.59             4.41   38.71         28.71
capture spi_cs_n  slow   held by the mode
capture spi_cs_n  fast   held by the mode
capture spi_mosi  slow   1.81             3.19   38.97         28.97
capture spi_mosi  fast   0.78             4.22   38.90         28.90
======= ========= ====== ================ ====== ============= ======

.. end generated tester_inputs

The outputs change after each rising edge of sys_clk as follows, into
10 pF. The margin of the latest change is measured against the strobe 10 ns
before the next edge. lnk_fclk carries sys_clk in these modes, so its
latest change is the falling edge of sys_clk passed through the pads.

.. begin generated tester_outputs

======= ========= ====== ================ ====== ============= ======
Mode    Pin       Corner Earliest change  Margin Latest change Margin
======= ========= ====== ================ ====== ============= ======
shift   scan_out  slow   8.01             8.01   11.88         18.12
shift   scan_out  fast   3.14             3.14   5.55          24.45
shift   lnk_d     slow   16.16            16.16  19.61         10.39
shift   lnk_d     fast   6.59             6.59   8.98          21.02
shift   lnk_valid slow   16.37            16.37  19.57         10.43
shift   lnk_valid fast   6.65             6.65   8.97          21.03
shift   lnk_fclk  slow   7.33             7.33   29.84         0.16
shift   lnk_fclk  fast   3.13             3.13   24.62         5.38
shift   spi_miso  slow   12.66            12.66  15.76         14.24
shift   spi_miso  fast   5.20             5.20   7.31          22.69
capture scan_out  slow   held by the mode
capture scan_out  fast   held by the mode
capture lnk_d     slow   16.16            16.16  19.61         10.39
capture lnk_d     fast   6.59             6.59   8.98          21.02
capture lnk_valid slow   16.37            16.37  19.57         10.43
capture lnk_valid fast   6.65             6.65   8.97          21.03
capture lnk_fclk  slow   7.33             7.33   29.84         0.16
capture lnk_fclk  fast   3.13             3.13   24.62         5.38
capture spi_miso  slow   12.66            12.66  15.76         14.24
capture spi_miso  fast   5.20             5.20   7.31          22.69
======= ========= ====== ================ ====== ============= ======

.. end generated tester_outputs
