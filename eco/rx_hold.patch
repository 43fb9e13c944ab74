diff -ru a/rtl/vhub.sv b/rtl/vhub.sv
--- a/rtl/vhub.sv
+++ b/rtl/vhub.sv
@@ -132,6 +132,7 @@
   logic        rx_word_sop;
   logic        rx_word_eop;
   logic        rx_word_error;
+  logic        rx_hold;
   logic        tx_word_valid;
   logic [63:0] tx_word_data;
   logic [7:0]  tx_word_keep;
@@ -144,6 +145,7 @@
     .reset(link_reset),
     .quiesce_next(link_quiesce_next),
     .quiesce(link_quiesce),
+    .rx_hold(rx_hold),
     .link_rx_data(link_rx_data),
     .link_rx_keep(link_rx_keep),
     .link_rx_sop(link_rx_sop),
@@ -176,6 +178,7 @@
   logic         hdr_valid;
   logic [63:0]  hdr_word0;
   logic [63:0]  hdr_word1;
+  logic         header_full;
   logic         disp_valid;
   logic [1:0]   disp_kind;
   logic         eop_valid;
@@ -211,6 +214,8 @@
     .hdr_valid(hdr_valid),
     .hdr_word0(hdr_word0),
     .hdr_word1(hdr_word1),
+    .header_full(header_full),
+    .rx_hold(rx_hold),
     .disp_valid(disp_valid),
     .disp_kind(disp_kind),
     .eop_valid(eop_valid),
@@ -277,6 +282,7 @@
     .hdr_valid(hdr_valid),
     .hdr_word0(hdr_word0),
     .hdr_word1(hdr_word1),
+    .header_full(header_full),
     .disp_valid(disp_valid),
     .disp_kind(disp_kind),
     .eop_valid(eop_valid),
diff -ru a/rtl/vhub_link_port.sv b/rtl/vhub_link_port.sv
--- a/rtl/vhub_link_port.sv
+++ b/rtl/vhub_link_port.sv
@@ -9,6 +9,7 @@
   input  logic        reset,
   input  logic        quiesce_next,
   input  logic        quiesce,
+  input  logic        rx_hold,
 
   // Link receive pins
   input  logic [63:0] link_rx_data,
@@ -64,8 +65,12 @@
 
   // Pin handshakes close one edge ahead of reset. The ready register loads from
   // the synchronizer's quiesce input, so it falls on the same edge as quiesce.
+  // rx_hold comes from core counters. It rises only at the end of link phase 0
+  // or 1 (a push), so the next edge sees it, and may fall in any core cycle. It
+  // is timed at one core period like every crossing, and a fall seen late only
+  // keeps the port closed for one more link cycle.
   always_ff @(posedge clk) begin
-    link_rx_ready <= ~quiesce_next;
+    link_rx_ready <= ~quiesce_next & ~rx_hold;
   end
 
   assign link_tx_valid = out_valid & ~quiesce;
diff -ru a/rtl/vhub_packet_engine.sv b/rtl/vhub_packet_engine.sv
--- a/rtl/vhub_packet_engine.sv
+++ b/rtl/vhub_packet_engine.sv
@@ -17,6 +17,7 @@
   input  logic         hdr_valid,
   input  logic [63:0]  hdr_word0,
   input  logic [63:0]  hdr_word1,
+  output logic         header_full,
   output logic         disp_valid,
   output logic [1:0]   disp_kind,
   input  logic         eop_valid,
@@ -220,6 +221,7 @@
   header_t     head_header;
 
   assign fifo_push = hdr_valid & (fifo_count != 3'(FIFO_DEPTH));
+  assign header_full = (fifo_count == 3'(FIFO_DEPTH));
   assign fifo_head = fifo[fifo_read];
   assign head_header = {11'd0, fifo_head.word0};
 
diff -ru a/rtl/vhub_rx_path.sv b/rtl/vhub_rx_path.sv
--- a/rtl/vhub_rx_path.sv
+++ b/rtl/vhub_rx_path.sv
@@ -25,6 +25,10 @@
   output logic         hdr_valid,
   output logic [63:0]  hdr_word0,
   output logic [63:0]  hdr_word1,
+  input  logic         header_full,
+
+  // Receive hold to the link port
+  output logic         rx_hold,
 
   // Disposition from the packet engine
   input  logic         disp_valid,
@@ -178,6 +182,12 @@
   // words to a full FIFO still ends, with its error flag set
   assign push_room = push_entry.last ? (fifo_count != 4'd8) : (fifo_count < 4'd7);
 
+  // Receive hold. link_rx_ready falls one link edge after the hold is seen, so
+  // one more word can arrive after it: six entries leave room for that word and
+  // the packet's last entry, and a full header FIFO takes no header before the
+  // next edge, because a header needs two words.
+  assign rx_hold = (fifo_count >= 4'd6) | header_full;
+
   always_ff @(posedge clk) begin
     if (reset | link_down) begin
       frame <= FRAME_IDLE;
