chip_03: scan after the lanes, tester window, flat timing
=========================================================

The fixes of chip_02 (scan stitching after the lanes' segments, the tester's
input window at 5 to 10 ns, and the scan inputs' crossing listed) were built
from the floorplan at commit 59199ba in a separate checkout, so as not to
disturb chip_02's sign-off, and checked in parts.

The clock tree left more margin than in chip_02::

    chip: slow worst setup slack    0.271 ns, worst hold slack    0.187 ns
    chip: fast worst setup slack    4.373 ns, worst hold slack    0.102 ns
    chip: strip read to u_core.g_lane\[0\].u_lane slow slack    0.299 ns
    chip: strip read to u_core.g_lane\[3\].u_lane slow slack    0.271 ns

The sign-off's timing and logic checks, run alone on the routed chip::

    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed

The project's own checks on the same layout:

- Flat timing with both levels' routed netlists and each lane's parasitics
  at its instance path (``make flat-timing``) passed in both modes at both
  corners. The worst setup path is the strip read, SRAM to the first lane's
  capture flop, with +0.598 ns at the slow corner (lanes 0 to 3: +0.598,
  +0.614, +0.750, +0.671 ns); the worst hold is +0.076 ns at the fast corner.
  Every port budget of the requirements is met.
- The scan shift through all four chains (``make scan-shift``): lengths
  1,833, 1,837, 1,834 and 1,838 shifts, no mismatch. Chains 0 and 1 had lost
  their data on the earlier netlist, because the CTRL reset bits reset the
  reset synchronisers while shifting (fixed in rtl/wic_clkrst.sv).
- No control output unknown after reset (``make xcheck``), on the RTL and on
  the netlist with the lanes' netlists linked in.

======================== ============ ============
Figure, slow corner      chip_02      chip_03
======================== ============ ============
Tree, worst setup        +0.140 ns    +0.271 ns
Shift hold (sign-off)    -2.48 ns     met
Equivalence, RTL         4 differ     proved
Flat strip read          --           +0.598 ns
======================== ============ ============

The decks (DRC and LVS) and the rest of a whole sign-off have not been run
on this layout.
