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

.. begin generated source

The tables of this sheet were written by scripts/board_timing.py (make board-timing) from the flat timing of run chip_06, at commit ad36ab6da34e, in the modes func, shift, capture at the slow and fast corners.

.. flat input wic_chip.v sha256 f61024299fa80cbb6c8388032fdb7134e4d522e8843dcb11da8a12893c797d7b
.. flat input wic_lane.v sha256 e08da4f298c03982166be00f62b20efa2d5588d59c1af64870c2f4484363cd1e
.. flat input wic_chip_slow.spef sha256 be6e1b43ec9e301d9c67b39532ee9229e095cd199de611ab94c2ef5c1c34300d
.. flat input wic_chip_fast.spef sha256 99158eed63faaf63becad5c86eb5c4c32270d2ce9d8f4e3a1d979b23175f1dca
.. flat input wic_lane_slow.spef sha256 1a3116ce6268a57c86b578d670ab66453c4e2434c7ba50a3f77b9bce48675733
.. flat input wic_lane_fast.spef sha256 06cb4b9e09836ba30619c47d9632570f9e32d98d204cfa630064603b6ef1f400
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
pix_d, rising edge  slow   2.02       12.51  1.20      0.80
pix_d, falling edge slow   2.04       12.49  1.11      0.89
pix_lval            slow   1.64       36.41  1.10      0.90
pix_fval            slow   1.74       36.32  0.97      1.03
pix_d, rising edge  fast   1.63       12.90  0.56      1.44
pix_d, falling edge fast   1.62       12.90  0.51      1.49
pix_lval            fast   1.50       36.56  0.47      1.53
pix_fval            fast   1.53       36.53  0.44      1.56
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
slow   8.25            11.08         8.92            0.92   8.25           6.25
fast   3.19            4.99          15.01           7.01   3.19           1.19
====== =============== ============= =============== ====== ============== ======

.. end generated stream

lnk_fclk follows lnk_clk through the clock pad, the link's clock tree and
the 30 mA output pad. Its delay from lnk_clk at the pins is:

.. begin generated forwarded

====== ============= ============
Corner Shortest (ns) Longest (ns)
====== ============= ============
slow   5.23          5.85
fast   2.24          2.50
====== ============= ============

.. end generated forwarded

lnk_ready is sampled at every rising edge of lnk_clk, with a budget of 9 ns
after the edge before it:

.. begin generated ready

========= ====== ========== ====== ========= ======
Pin       Corner Setup (ns) Margin Hold (ns) Margin
========= ====== ========== ====== ========= ======
lnk_ready slow   2.85       8.15   -0.83     0.83
lnk_ready fast   1.54       9.46   -0.36     0.36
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
spi_mosi slow   5.66       54.34  -0.90     0.90
spi_cs_n slow   5.04       54.96  -1.19     1.19
spi_mosi fast   4.09       55.91  -0.37     0.37
spi_cs_n fast   3.81       56.19  -0.45     0.45
======== ====== ========== ====== ========= ======

.. end generated spi

spi_miso is launched at a rising edge of spi_sclk and sampled by the host at
the next one, with a budget of 50 ns before it. The table gives its change
after the launching edge and the setup that the host is left with.

.. begin generated miso

====== =============== ============= ========== ======
Corner Earliest change Latest change Host setup Margin
====== =============== ============= ========== ======
slow   10.52           15.15         84.85      34.85
fast   4.31            8.12          91.88      41.88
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
slow   1.56                      3.38    0.60         0.25        2.38                  9.30
fast   0.63                      1.34    4.83         0.08        1.00                  10.75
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
sys_frame_done slow   12.07           13.59         23.50 13.20
sys_error      slow   12.13           13.75         23.50 12.74
spi_irq        slow   11.47           13.00         23.50 13.50
sys_frame_done fast   4.96            5.71          23.50 19.10
sys_error      fast   4.99            5.76          23.50 18.96
spi_irq        fast   4.76            5.51          23.50 19.21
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

The sign-off's power on its workload at the typical corner is 47.16 mW, of which 11.66 mW is in the pad cells.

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
shift   scan_in   slow   2.06             2.94   38.56         28.56
shift   scan_in   fast   0.93             4.07   38.84         28.84
shift   sys_rst_n slow   1.51             3.49   16.50         6.50
shift   sys_rst_n fast   0.64             4.36   17.94         7.94
shift   pix_d     slow   1.85             3.15   18.80         8.80
shift   pix_d     fast   0.86             4.14   18.88         8.88
shift   pix_lval  slow   1.74             3.26   39.15         29.15
shift   pix_lval  fast   0.77             4.23   38.98         28.98
shift   pix_fval  slow   1.61             3.39   39.05         29.05
shift   pix_fval  fast   0.74             4.26   38.95         28.95
shift   lnk_ready slow   0.59             4.41   37.83         27.83
shift   lnk_ready fast   0.24             4.76   38.40         28.40
shift   spi_cs_n  slow   held by the mode
shift   spi_cs_n  fast   held by the mode
shift   spi_mosi  slow   0.48             4.52   37.40         27.40
shift   spi_mosi  fast   0.20             4.80   38.23         28.23
capture scan_in   slow   2.06             2.94   38.56         28.56
capture scan_in   fast   0.93             4.07   38.84         28.84
capture sys_rst_n slow   1.51             3.49   16.50         6.50
capture sys_rst_n fast   0.64             4.36   17.94         7.94
capture pix_d     slow   1.85             3.15   18.80         8.80
capture pix_d     fast   0.86             4.14   18.88         8.88
capture pix_lval  slow   1.74             3.26   39.15         29.15
capture pix_lval  fast   0.77             4.23   38.98         28.98
capture pix_fval  slow   1.61             3.39   39.05         29.05
capture pix_fval  fast   0.74             4.26   38.95         28.95
capture lnk_ready slow   0.59             4.41   37.83         27.83
capture lnk_ready fast   0.24             4.76   38.40         28.40
capture spi_cs_n  slow   held by the mode
capture spi_cs_n  fast   held by the mode
capture spi_mosi  slow   0.48             4.52   37.40         27.40
capture spi_mosi  fast   0.20             4.80   38.23         28.23
======= ========= ====== ================ ====== ============= ======

.. end generated tester_inputs

The outputs change after each rising edge of sys_clk as follows, into
10 pF. The margin of the latest change is measured against the strobe 10 ns
before the next edge. lnk_fclk carries sys_clk in these modes, so its
latest change is the falling edge of sys_clk passed through the pads.

.. begin generated tester_outputs

======= ========= ====== =============== ====== ============= ======
Mode    Pin       Corner Earliest change Margin Latest change Margin
======= ========= ====== =============== ====== ============= ======
shift   scan_out  slow   7.01            7.01   10.75         19.25
shift   scan_out  fast   2.68            2.68   5.07          24.93
shift   lnk_d     slow   15.19           15.19  18.41         11.59
shift   lnk_d     fast   6.16            6.16   8.46          21.54
shift   lnk_valid slow   15.40           15.40  18.51         11.49
shift   lnk_valid fast   6.23            6.23   8.50          21.50
shift   lnk_fclk  slow   6.46            6.46   28.97         1.03
shift   lnk_fclk  fast   2.73            2.73   24.23         5.77
shift   spi_miso  slow   11.77           11.77  14.73         15.27
shift   spi_miso  fast   4.83            4.83   6.89          23.11
capture scan_out  slow   7.01            7.01   10.75         19.25
capture scan_out  fast   2.68            2.68   5.07          24.93
capture lnk_d     slow   15.19           15.19  18.41         11.59
capture lnk_d     fast   6.16            6.16   8.46          21.54
capture lnk_valid slow   15.40           15.40  18.51         11.49
capture lnk_valid fast   6.23            6.23   8.50          21.50
capture lnk_fclk  slow   6.46            6.46   28.97         1.03
capture lnk_fclk  fast   2.73            2.73   24.23         5.77
capture spi_miso  slow   11.77           11.77  14.73         15.27
capture spi_miso  fast   4.83            4.83   6.89          23.11
======= ========= ====== =============== ====== ============= ======

.. end generated tester_outputs
