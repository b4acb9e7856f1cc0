diff --git a/rtl/lib/wic_soft_rst_sync.sv b/rtl/lib/wic_soft_rst_sync.sv
new file mode 100644
index 0000000..289c8f6
--- /dev/null
+++ b/rtl/lib/wic_soft_rst_sync.sv
@@ -0,0 +1,35 @@
+// Domain reset from a register: asserted and released on the domain's clock
+
+module wic_soft_rst_sync (
+  input  logic clk,
+  input  logic rst_n_in,
+  input  logic release_n,
+  input  logic test_mode,
+  input  logic test_rst_n,
+  output logic rst_n
+);
+
+  logic stage1;
+  logic stage2;
+
+  // The request is a level from another clock, so stage 1 may go metastable
+  // and stage 2 gives it a cycle to settle. Only the pin resets the stages,
+  // which makes the domain's flops see the request on one edge.
+  always_ff @(posedge clk or negedge rst_n_in) begin
+    if (!rst_n_in) begin
+      stage1 <= 1'b0;
+      stage2 <= 1'b0;
+    end else begin
+      stage1 <= release_n;
+      stage2 <= stage1;
+    end
+  end
+
+  sg13g2_mux2_2 u_bypass (
+    .A0 (stage2),
+    .A1 (test_rst_n),
+    .S  (test_mode),
+    .X  (rst_n)
+  );
+
+endmodule
diff --git a/rtl/wic_clkrst.sv b/rtl/wic_clkrst.sv
index d209fc7..760f6a6 100644
--- a/rtl/wic_clkrst.sv
+++ b/rtl/wic_clkrst.sv
@@ -52,12 +52,14 @@ module wic_clkrst (
   // Reset synchronisers
 
   logic pix_async_rst_n;
-  logic lnk_soft_async_rst_n;
+  logic lnk_soft_release_n;
 
   // The CTRL bits hold scan data while shifting, so test mode keeps them off
-  // the synchronisers' resets, which would otherwise clear part of a chain.
-  assign pix_async_rst_n      = sys_rst_n && (test_mode || !pix_clear);
-  assign lnk_soft_async_rst_n = sys_rst_n && (test_mode || !lnk_clear);
+  // the synchronisers, where the pixel one would otherwise clear part of a chain.
+  // The link reset is taken on lnk_clk edges, so that it never lands on the edge
+  // where the formatter takes a tile's last nibble.
+  assign pix_async_rst_n    = sys_rst_n && (test_mode || !pix_clear);
+  assign lnk_soft_release_n = sys_rst_n && (test_mode || !lnk_clear);
 
   wic_rst_sync u_sys_rst_sync (
     .clk         (clk),
@@ -83,9 +85,10 @@ module wic_clkrst (
     .rst_n       (lnk_rst_n)
   );
 
-  wic_rst_sync u_lnk_soft_rst_sync (
+  wic_soft_rst_sync u_lnk_soft_rst_sync (
     .clk         (lnk_clk),
-    .async_rst_n (lnk_soft_async_rst_n),
+    .rst_n_in    (sys_rst_n),
+    .release_n   (lnk_soft_release_n),
     .test_mode   (test_mode),
     .test_rst_n  (sys_rst_n),
     .rst_n       (lnk_soft_rst_n)
diff --git a/rtl/lnk_tx.sv b/rtl/lnk_tx.sv
index db7a781..98ea01b 100644
--- a/rtl/lnk_tx.sv
+++ b/rtl/lnk_tx.sv
@@ -166,13 +166,9 @@ module lnk_tx (
       shift_valid <= 1'b0;
       shift_last  <= 1'b0;
       nibble      <= '0;
-      lnk_d       <= '0;
-      lnk_valid   <= 1'b0;
     end else begin
-      ready_q   <= lnk_ready;
-      lnk_valid <= launch;
+      ready_q <= lnk_ready;
       if (launch) begin
-        lnk_d  <= trailer ? crc[31:28] : shift[31:28];
         shift  <= {shift[27:0], 4'b0000};
         nibble <= nibble + 3'd1;
       end
@@ -186,6 +182,25 @@ module lnk_tx (
     end
   end
 
+  // Output
+  // A link reset reaches the output flops through their D pins, at the edge
+  // after the one that the reset follows. Cleared at once, lnk_valid would
+  // reach the pin after the pad's setup time, because of the output hold
+  // delays, and the formatter could take the nibble launched at that edge
+  // while the sent count does not step for it.
+
+  always_ff @(posedge lnk_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lnk_d     <= '0;
+      lnk_valid <= 1'b0;
+    end else begin
+      lnk_valid <= launch;
+      if (launch) begin
+        lnk_d <= trailer ? crc[31:28] : shift[31:28];
+      end
+    end
+  end
+
   // Trailer
   // The CRC is CRC-32/MPEG-2 over every nibble launched from word 0 on. The
   // shift register holds the last payload word through the trailer, so the
@@ -220,19 +235,18 @@ module lnk_tx (
   // Sent count
   // The tile's last nibble stands on lnk_d for the cycle after its launch,
   // and the formatter takes it at the end of that cycle. The count steps at
-  // that same edge, from a flag that a link reset clears: a link reset before
-  // then leaves the tile unsent, and it starts again at word 0. The reader
-  // follows the same flag, so that the tile it reads stays the sent count's
-  // or the next one. The count is kept in Gray code so that a link reset
-  // arriving in the cycle of a step leaves it either stepped or not, never a
-  // mix of both.
+  // that same edge, from a flag that is set with the launch. Like the output
+  // flops, the flag takes a link reset only through its D pin, so a tile
+  // whose last nibble was launched before the reset is taken and counted,
+  // and any other tile starts again at word 0. The reader follows the same
+  // flag, so that the tile it reads stays the sent count's or the next one.
 
   logic [3:0] sent_next;
 
   assign sent_next = sent + 4'd1;
 
-  always_ff @(posedge lnk_clk or negedge soft_rst_n) begin
-    if (!soft_rst_n) begin
+  always_ff @(posedge lnk_clk or negedge rst_n) begin
+    if (!rst_n) begin
       sent_step <= 1'b0;
     end else begin
       sent_step <= tile_end;
