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
