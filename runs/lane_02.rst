lane_02: skew bound on the lane's clock tree
============================================

The lane's tree was first built with the fanout limit alone (lane_01), on the
590 um outline and the RTL of about 7,800 cells. The tree builder then spent
skew on timing, and the registers' clock arrivals spread over 315 ps::

    Clock net "clk" has 1444 sinks.
    Created 241 clock buffers.
    Latency 711.0 - 1025.9 ps, skew 314.9 ps, largest slew at a register 100.1 ps

The port budgets count from the registers' mean arrival, and sign-off holds
the registers on port paths to 300 ps of that mean. A spread of 315 ps leaves
no room for routing, so the tree is now built with a skew bound of 0.2 ns
(``CTS_MAX_SKEW`` in ``flow/wic_lane/config.mk``, passed through
``CTS_ARGS`` with the cluster size of 8 repeated).

========================== ============ ============
Figure                     lane_01      lane_02
========================== ============ ============
Skew bound                 none         0.2 ns
Clock buffers              241          285
Latency                    711-1026 ps  871-970 ps
Skew                       315 ps       99 ps
Hold buffers after repair  19           55
Setup slack after repair   +0.24 ns     +0.26 ns
Hold slack after repair    +0.10 ns     +0.10 ns
========================== ============ ============

The tree costs 44 more buffers and the hold repair 36 more cells, about
600 um2 together. On the 468.72 um outline (lane_05) the same bound gave
183 ps at the tree step and 158 ps at sign-off.
