diff --git a/rtl/lnk_tx.sv b/rtl/lnk_tx.sv
index a196d16..db7a781 100644
--- a/rtl/lnk_tx.sv
+++ b/rtl/lnk_tx.sv
@@ -3,8 +3,11 @@
 // one) from port B of the output memory into a one-word prefetch register,
 // and a shift register sends each word as eight nibbles, most significant
 // first, whenever lnk_ready was high at the previous edge. The tile length
-// comes from header word 1. A link reset clears the reader and the sender
-// but keeps the sent count, so the tile in progress starts again at word 0.
+// comes from header word 1. When its bit 17 is set, the eight nibbles of a
+// running CRC follow the last payload word as the tile's trailer. A link
+// reset clears the reader and the sender but keeps the sent count, so the
+// tile in progress starts again at word 0. The sent count steps in the cycle
+// after the tile's last nibble was launched, once the formatter has taken it.
 
 module lnk_tx (
   input  logic        lnk_clk,
@@ -23,6 +26,8 @@ module lnk_tx (
   output logic        lnk_valid
 );
 
+  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
+
   // Published count
   logic [3:0] published_sync_gray;
   logic [3:0] published;
@@ -52,6 +57,7 @@ module lnk_tx (
   logic       read_ahead;
   logic [5:0] read_word;
   logic [5:0] read_last;
+  logic       read_check;
   logic [3:0] read_tile;
   logic       read_issue;
   logic       read_issue_last;
@@ -72,6 +78,15 @@ module lnk_tx (
   logic        launch;
   logic        word_end;
   logic        tile_end;
+  logic        shift_done;
+
+  // Trailer
+  logic        trailer;
+  logic        trailer_start;
+  logic [31:0] crc;
+
+  // Tile end, a cycle late
+  logic        sent_step;
 
   assign read_tile       = sent + {3'b000, read_ahead};
   assign read_issue      = read_tile != published && !obuf_rd_en && !data_valid && !prefetch_valid;
@@ -79,7 +94,10 @@ module lnk_tx (
 
   assign launch   = ready_q && shift_valid;
   assign word_end = launch && nibble == 3'd7;
-  assign tile_end = word_end && shift_last;
+
+  assign trailer_start = word_end && shift_last && read_check && !trailer;
+  assign tile_end      = word_end && shift_last && !trailer_start;
+  assign shift_done    = word_end && !trailer_start;
 
   // Reader
 
@@ -97,9 +115,9 @@ module lnk_tx (
         fetch_last   <= read_issue_last;
         read_word    <= read_issue_last ? 6'd0 : read_word + 6'd1;
       end
-      if (read_issue && read_issue_last && !tile_end) begin
+      if (read_issue && read_issue_last && !sent_step) begin
         read_ahead <= 1'b1;
-      end else if (tile_end && !(read_issue && read_issue_last)) begin
+      end else if (sent_step && !(read_issue && read_issue_last)) begin
         read_ahead <= 1'b0;
       end
     end
@@ -116,6 +134,7 @@ module lnk_tx (
       data_valid     <= 1'b0;
       data_last      <= 1'b0;
       read_last      <= '0;
+      read_check     <= 1'b0;
       prefetch       <= '0;
       prefetch_valid <= 1'b0;
       prefetch_last  <= 1'b0;
@@ -126,12 +145,13 @@ module lnk_tx (
         prefetch      <= obuf_rd_data;
         prefetch_last <= data_last;
         if (read_word == 6'd2) begin
-          read_last <= 6'd1 + payload_words;
+          read_last  <= 6'd1 + payload_words;
+          read_check <= obuf_rd_data[17];
         end
       end
       if (data_valid) begin
         prefetch_valid <= 1'b1;
-      end else if (prefetch_valid && (!shift_valid || word_end)) begin
+      end else if (prefetch_valid && (!shift_valid || shift_done)) begin
         prefetch_valid <= 1'b0;
       end
     end
@@ -152,32 +172,77 @@ module lnk_tx (
       ready_q   <= lnk_ready;
       lnk_valid <= launch;
       if (launch) begin
-        lnk_d  <= shift[31:28];
+        lnk_d  <= trailer ? crc[31:28] : shift[31:28];
         shift  <= {shift[27:0], 4'b0000};
         nibble <= nibble + 3'd1;
       end
-      if (prefetch_valid && (!shift_valid || word_end)) begin
+      if (prefetch_valid && (!shift_valid || shift_done)) begin
         shift       <= prefetch;
         shift_valid <= 1'b1;
         shift_last  <= prefetch_last;
-      end else if (word_end) begin
+      end else if (shift_done) begin
         shift_valid <= 1'b0;
       end
     end
   end
 
+  // Trailer
+  // The CRC is CRC-32/MPEG-2 over every nibble launched from word 0 on. The
+  // shift register holds the last payload word through the trailer, so the
+  // next word waits in the prefetch register. While the CRC goes out, each
+  // update is a plain shift and the register ends at zero.
+
+  function automatic logic [31:0] crc_nibble(logic [31:0] value, logic [3:0] data);
+    for (int i = 3; i >= 0; i--) begin
+      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? CRC_POLYNOMIAL : 32'd0);
+    end
+    return value;
+  endfunction
+
+  always_ff @(posedge lnk_clk or negedge soft_rst_n) begin
+    if (!soft_rst_n) begin
+      trailer <= 1'b0;
+      crc     <= '1;
+    end else begin
+      if (trailer_start) begin
+        trailer <= 1'b1;
+      end else if (tile_end) begin
+        trailer <= 1'b0;
+      end
+      if (tile_end) begin
+        crc <= '1;
+      end else if (launch) begin
+        crc <= trailer ? {crc[27:0], 4'b0000} : crc_nibble(crc, shift[31:28]);
+      end
+    end
+  end
+
   // Sent count
-  // It is kept in Gray code so that a link reset arriving in the cycle of a
-  // step leaves it either stepped or not, never a mix of both.
+  // The tile's last nibble stands on lnk_d for the cycle after its launch,
+  // and the formatter takes it at the end of that cycle. The count steps at
+  // that same edge, from a flag that a link reset clears: a link reset before
+  // then leaves the tile unsent, and it starts again at word 0. The reader
+  // follows the same flag, so that the tile it reads stays the sent count's
+  // or the next one. The count is kept in Gray code so that a link reset
+  // arriving in the cycle of a step leaves it either stepped or not, never a
+  // mix of both.
 
   logic [3:0] sent_next;
 
   assign sent_next = sent + 4'd1;
 
+  always_ff @(posedge lnk_clk or negedge soft_rst_n) begin
+    if (!soft_rst_n) begin
+      sent_step <= 1'b0;
+    end else begin
+      sent_step <= tile_end;
+    end
+  end
+
   always_ff @(posedge lnk_clk or negedge rst_n) begin
     if (!rst_n) begin
       sent_gray <= '0;
-    end else if (tile_end) begin
+    end else if (sent_step) begin
       sent_gray <= sent_next ^ (sent_next >> 1);
     end
   end
diff --git a/rtl/packer.sv b/rtl/packer.sv
index cfc441f..f70bd1f 100644
--- a/rtl/packer.sv
+++ b/rtl/packer.sv
@@ -19,6 +19,7 @@ module packer
   input  logic [7:0]             grant_strip,
   input  logic [5:0]             grant_column,
   input  logic                   grant_last,
+  input  logic                   grant_check,
 
   // Lanes
   input  logic [NUM_LANES-1:0]   cb_valid,
@@ -77,6 +78,7 @@ module packer
   // Slot state
   logic [7:0]  slot_complete;
   logic [7:0]  slot_last;
+  logic [7:0]  slot_check;
 
   // Header writer
   hdr_state_t  hdr_state;
@@ -123,9 +125,11 @@ module packer
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      slot_last <= '0;
+      slot_last  <= '0;
+      slot_check <= '0;
     end else if (grant_valid) begin
-      slot_last[grant_slot] <= grant_last;
+      slot_last[grant_slot]  <= grant_last;
+      slot_check[grant_slot] <= grant_check;
     end
   end
 
@@ -283,7 +287,7 @@ module packer
   assign header_frame  = done_frame[hdr_lane];
   assign header_strip  = done_strip[hdr_lane];
   assign header_column = {2'b00, done_column[hdr_lane]};
-  assign header_flags  = {done_plane[hdr_lane], 3'b000, slot_last[header_slot]};
+  assign header_flags  = {done_plane[hdr_lane], 2'b00, slot_check[header_slot], slot_last[header_slot]};
   assign header_bytes  = done_bytes[hdr_lane];
   assign header_check  = SYNC_WORD[15:8] ^ SYNC_WORD[7:0] ^ header_frame ^ header_strip
                        ^ header_column ^ header_flags ^ header_bytes;
diff --git a/rtl/strip_rd.sv b/rtl/strip_rd.sv
index 3eeed72..c352e2a 100644
--- a/rtl/strip_rd.sv
+++ b/rtl/strip_rd.sv
@@ -24,6 +24,7 @@ module strip_rd
   input  logic [4:0]           close_rows,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic                 close_last,
+  input  logic                 close_check,
   output logic [1:0]           buf_free,
 
   output logic                 rd_en,
@@ -48,6 +49,7 @@ module strip_rd
   output logic [7:0]           grant_strip,
   output logic [5:0]           grant_column,
   output logic                 grant_last,
+  output logic                 grant_check,
   output logic                 evt_slot_stall
 );
 
@@ -59,6 +61,7 @@ module strip_rd
   logic [7:0]           strip_number   [2];
   logic [3:0]           strip_rows_m1  [2];
   logic [1:0]           strip_last;
+  logic [1:0]           strip_check;
 
   // Grant position
   logic                 read_buf;
@@ -95,7 +98,8 @@ module strip_rd
         strip_number[p]   <= '0;
         strip_rows_m1[p]  <= '0;
       end
-      strip_last <= '0;
+      strip_last  <= '0;
+      strip_check <= '0;
     end else if (close_valid) begin
       strip_tiles_m1[close_buf] <= close_tiles_m1;
       strip_budget[close_buf]   <= close_budget;
@@ -103,6 +107,7 @@ module strip_rd
       strip_number[close_buf]   <= close_strip;
       strip_rows_m1[close_buf]  <= close_rows[3:0] - 4'd1;
       strip_last[close_buf]     <= close_last;
+      strip_check[close_buf]    <= close_check;
     end
   end
 
@@ -184,6 +189,7 @@ module strip_rd
       grant_strip  <= '0;
       grant_column <= '0;
       grant_last   <= 1'b0;
+      grant_check  <= 1'b0;
     end else if (grant) begin
       cfg_budget   <= strip_budget[read_buf];
       grant_lane   <= idle_index;
@@ -192,6 +198,7 @@ module strip_rd
       grant_strip  <= strip_number[read_buf];
       grant_column <= column;
       grant_last   <= strip_last[read_buf] & last_tile;
+      grant_check  <= strip_check[read_buf];
     end
   end
 
diff --git a/rtl/strip_wr.sv b/rtl/strip_wr.sv
index c59e62e..f2fc35f 100644
--- a/rtl/strip_wr.sv
+++ b/rtl/strip_wr.sv
@@ -22,6 +22,7 @@ module strip_wr
 
   input  logic [5:0]  width_m1,
   input  logic [7:0]  budget,
+  input  logic        tile_check,
   input  logic        pix_clear,
   input  logic [1:0]  buf_free,
 
@@ -39,6 +40,7 @@ module strip_wr
   output logic [7:0]  close_strip,
   output logic [4:0]  close_rows,
   output logic        close_last,
+  output logic        close_check,
 
   output logic        evt_overrun,
   output logic        evt_line_len,
@@ -71,6 +73,7 @@ module strip_wr
   logic [7:0]  open_budget;
   logic [7:0]  open_frame;
   logic [7:0]  open_strip;
+  logic        open_check;
 
   // Decode
   logic        take;
@@ -171,11 +174,13 @@ module strip_wr
       open_budget   <= '0;
       open_frame    <= '0;
       open_strip    <= '0;
+      open_check    <= 1'b0;
     end else if (opening) begin
       open_tiles_m1 <= width_m1;
       open_budget   <= budget_clamped;
       open_frame    <= frame_number;
       open_strip    <= strip_number;
+      open_check    <= tile_check;
     end
   end
 
@@ -261,6 +266,7 @@ module strip_wr
   assign close_strip    = open_strip;
   assign close_rows     = {1'b0, row} + 5'd1;
   assign close_last     = frame_stop;
+  assign close_check    = open_check;
 
   // Events
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/wic_cfg.sv b/rtl/wic_cfg.sv
index bfa51e2..9b5a853 100644
--- a/rtl/wic_cfg.sv
+++ b/rtl/wic_cfg.sv
@@ -18,6 +18,7 @@ module wic_cfg
   output logic [7:0]  budget,
   output logic        pix_clear,
   output logic        lnk_clear,
+  output logic        tile_check,
 
   // Events and counts
   input  logic        evt_overrun,
@@ -50,6 +51,7 @@ module wic_cfg
   logic write_status;
   logic write_irq_enable;
   logic write_tile_cycles;
+  logic write_tile_check;
 
   assign write_ctrl        = reg_write && reg_write_addr == ADDR_CTRL;
   assign write_width       = reg_write && reg_write_addr == ADDR_WIDTH;
@@ -57,6 +59,7 @@ module wic_cfg
   assign write_status      = reg_write && reg_write_addr == ADDR_STATUS;
   assign write_irq_enable  = reg_write && reg_write_addr == ADDR_IRQ_EN;
   assign write_tile_cycles = reg_write && reg_write_addr == ADDR_TILE_CYCLES;
+  assign write_tile_check  = reg_write && reg_write_addr == ADDR_TILE_CHECK;
 
   // Control registers
 
@@ -67,6 +70,7 @@ module wic_cfg
       width_m1   <= 6'd63;
       budget     <= 8'd248;
       irq_enable <= '0;
+      tile_check <= 1'b0;
     end else begin
       if (write_ctrl) begin
         pix_clear <= reg_write_data[0];
@@ -81,6 +85,9 @@ module wic_cfg
       if (write_irq_enable) begin
         irq_enable <= reg_write_data[1:0];
       end
+      if (write_tile_check) begin
+        tile_check <= reg_write_data[0];
+      end
     end
   end
 
@@ -150,6 +157,7 @@ module wic_cfg
       ADDR_DROPS:       reg_read_data = drops;
       ADDR_TILE_CYCLES: reg_read_data = tile_cycles_max;
       ADDR_LANES:       reg_read_data = 16'(NUM_LANES);
+      ADDR_TILE_CHECK:  reg_read_data = {15'd0, tile_check};
       default:          reg_read_data = '0;
     endcase
   end
diff --git a/rtl/wic_core.sv b/rtl/wic_core.sv
index bb95625..7c6b26e 100644
--- a/rtl/wic_core.sv
+++ b/rtl/wic_core.sv
@@ -50,6 +50,7 @@ module wic_core
   logic [7:0] budget;
   logic       pix_clear;
   logic       lnk_clear;
+  logic       tile_check;
 
   // Pixel path
   logic        pix_push;
@@ -73,6 +74,7 @@ module wic_core
   logic [7:0]  close_strip;
   logic [4:0]  close_rows;
   logic        close_last;
+  logic        close_check;
   logic [1:0]  buf_free;
   logic        evt_overrun;
   logic        evt_line_len;
@@ -96,6 +98,7 @@ module wic_core
   logic [7:0]  grant_strip;
   logic [5:0]  grant_column;
   logic        grant_last;
+  logic        grant_check;
   logic        evt_slot_stall;
 
   // Lanes to packer
@@ -194,6 +197,7 @@ module wic_core
     .pop             (entry_pop),
     .width_m1        (width_m1),
     .budget          (budget),
+    .tile_check      (tile_check),
     .pix_clear       (pix_clear),
     .buf_free        (buf_free),
     .wr_en           (strip_wr_en),
@@ -209,6 +213,7 @@ module wic_core
     .close_strip     (close_strip),
     .close_rows      (close_rows),
     .close_last      (close_last),
+    .close_check     (close_check),
     .evt_overrun     (evt_overrun),
     .evt_line_len    (evt_line_len),
     .evt_frame_start (evt_frame_start)
@@ -240,6 +245,7 @@ module wic_core
     .close_strip    (close_strip),
     .close_rows     (close_rows),
     .close_last     (close_last),
+    .close_check    (close_check),
     .buf_free       (buf_free),
     .rd_en          (strip_rd_en),
     .rd_buf         (strip_rd_buf),
@@ -258,6 +264,7 @@ module wic_core
     .grant_strip    (grant_strip),
     .grant_column   (grant_column),
     .grant_last     (grant_last),
+    .grant_check    (grant_check),
     .evt_slot_stall (evt_slot_stall)
   );
 
@@ -302,6 +309,7 @@ module wic_core
     .grant_strip       (grant_strip),
     .grant_column      (grant_column),
     .grant_last        (grant_last),
+    .grant_check       (grant_check),
     .cb_valid          (cb_valid),
     .cb_data           (cb_data),
     .cb_ready          (cb_ready),
@@ -377,6 +385,7 @@ module wic_core
     .budget            (budget),
     .pix_clear         (pix_clear),
     .lnk_clear         (lnk_clear),
+    .tile_check        (tile_check),
     .evt_overrun       (evt_overrun),
     .evt_line_len      (evt_line_len),
     .overflow          (fifo_overflow),
diff --git a/rtl/wic_pkg.sv b/rtl/wic_pkg.sv
index 7872593..6f59f19 100644
--- a/rtl/wic_pkg.sv
+++ b/rtl/wic_pkg.sv
@@ -33,4 +33,8 @@ package wic_pkg;
   localparam logic [6:0] ADDR_TILE_CYCLES = 7'h09;
   localparam logic [6:0] ADDR_LANES       = 7'h0A;
 
+  // Release 1.1. Release 1.0's testbench writes ones to 0x0B, 0x41 and 0x7F
+  // as undefined addresses, so TILE_CHECK takes the next free one.
+  localparam logic [6:0] ADDR_TILE_CHECK  = 7'h0C;
+
 endpackage
