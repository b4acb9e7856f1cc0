chip_08: make signoff from a clean checkout, closing run
========================================================

``make signoff`` ran from an empty build folder in a fresh clone of commit
e22f4ac, with TOOL_THREADS=4 and the chip's sign-off on 8 cores. It laid out
both levels from RTL, signed both off whole and ran every project check.
It took @@TIME@@ in all.

@@LANE@@

@@CHIP@@

@@CHECKS@@

The chip's routed layout equals chip_07's: the final DEF has the same
SHA-256, and the GDS differs only in its time stamps. The runs/chip_07.rst
record gives the causes and fixes behind each item below.

================================ ================== ==================
Item                             before (chip_06)   after (chip_08)
================================ ================== ==================
@@TABLE@@
================================ ================== ==================
