diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 0ab0ac2..d863160 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -64,7 +64,8 @@ File              Content
                   order, 3 digits, including the lines of a frame cut by a
                   pixel reset
 ``C.tiles.hex``   the link's words in order, 8 digits: each tile's two
-                  header words and its payload words
+                  header words, its payload words and, when its strip was
+                  opened with TILE_CHECK set, its trailer
 ================= =========================================================
 
 ===== ====================================================================
@@ -82,7 +83,12 @@ Word  Frame field
       Strip j is kept only if 16 x (j + 1) <= L
 6     1 if WIDTH and BUDGET are written before this frame, during the
       previous blanking
-7     0
+7     a TILE_CHECK write, or 0 for none: bit 15 is set, bit 14 is the
+      value written, and bits 13-0 are the line L in whose middle the
+      write ends, or 0x3FFF for a write before the frame (in the previous
+      blanking, or before the case for frame 0). The value holds for the
+      strips opened after the write, so in line L it holds from strip
+      floor(L / 16) + 1 on
 ===== ====================================================================
 
 The blanking of every case was checked against overrun at 4,096 cycles a
@@ -91,6 +97,11 @@ narrower of the two frames' lines, so it holds whichever frame's line length
 the testbench uses. Frames that follow a register write get enough blank
 lines for about 8 us of SPI traffic.
 
+Cases whose name begins with ``crc_`` are release 1.1's. They have
+TILE_CHECK writes, so their tiles carry the trailer, and they are generated
+only in the patched copy of the sources (``make eco-model``), where release
+1.0's cases must come out unchanged.
+
 ============ ===============================================================
 Case         Scenario
 ============ ===============================================================
@@ -116,4 +127,17 @@ stall        width 128 (8 tiles), 64 lines, budget 220, dense and sparse
              tiles drawn from a fixed seed, so that lane 2 pushes a second
              payload word while headers and other lanes hold the packer and
              the word waits in the second place of its FIFO
+crc_workload case workload with TILE_CHECK set before it
+crc_frames   case frames with TILE_CHECK set before it: budgets 5 and 255
+             give the smallest and largest budgets with the trailer
+crc_pixreset case pixreset with TILE_CHECK set before it
+crc_mixed    case mixed with TILE_CHECK set before it
+crc_lnkreset width 128, six frames of 32 lines, noise and flat tiles in a
+             checkerboard as in case mixed, TILE_CHECK set before it: 96
+             tiles, long enough for two dozen link resets
+crc_switch   the frames of case directed with TILE_CHECK written in the
+             middle of line 8: 1 in frame 0, 0 in frame 1 and 1 in frame 2.
+             The trailer is on from frame 0 strip 1 to frame 1 strip 0 and
+             on frame 2 strip 1, and the tiles with it run from 4 to 65
+             words
 ============ ===============================================================
