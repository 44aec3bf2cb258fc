diff --git a/rtl/engine/channel_store.sv b/rtl/engine/channel_store.sv
index fc2cf36..bc584db 100644
--- a/rtl/engine/channel_store.sv
+++ b/rtl/engine/channel_store.sv
@@ -1,6 +1,7 @@
 module channel_store (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        mark_error,
 
   input  logic        rd_en,
   input  logic        rd_slot,
@@ -28,6 +29,7 @@ module channel_store (
   logic        slot1_read;
   logic        slot0_write;
   logic        slot1_write;
+  logic [8:0]  slot0_rd_addr;
 
   // request flops at the macro pins
   always_ff @(posedge clk or negedge rst_n) begin
@@ -65,6 +67,9 @@ module channel_store (
 
   assign rd_data = rd_data_q;
 
+  // after a frame mark error, slot 0 reads its upper half
+  assign slot0_rd_addr = {rd_addr_q[8], rd_addr_q[7] | mark_error, rd_addr_q[6:0]};
+
   assign slot0_read  = rd_en_q && !rd_slot_q;
   assign slot1_read  = rd_en_q && rd_slot_q;
   assign slot0_write = wr_en_q && !wr_slot_q;
@@ -75,7 +80,7 @@ module channel_store (
     .A_MEN       (slot0_read),
     .A_WEN       (1'b0),
     .A_REN       (slot0_read),
-    .A_ADDR      (rd_addr_q),
+    .A_ADDR      (slot0_rd_addr),
     .A_DIN       (32'd0),
     .A_DLY       (1'b1),
     .A_DOUT      (slot0_dout),
diff --git a/rtl/engine/loader.sv b/rtl/engine/loader.sv
index b4ac9b8..70b5cf1 100644
--- a/rtl/engine/loader.sv
+++ b/rtl/engine/loader.sv
@@ -14,7 +14,8 @@ module loader (
 
   output logic        load_begin,
   output logic        load_done,
-  output logic        load_slot
+  output logic        load_slot,
+  output logic        mark_error
 );
 
   logic [8:0] address_q;
@@ -23,6 +24,7 @@ module loader (
   logic       done_q;
   logic       written_slot_q;
   logic       frame_end;
+  logic       mark_error_q;
 
   assign wr_en     = ld_valid;
   assign wr_slot   = slot_q;
@@ -51,6 +53,16 @@ module loader (
     end
   end
 
+  // a frame mark away from symbol 511 is kept until reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mark_error_q <= 1'b0;
+    end else begin
+      mark_error_q <= mark_error_q || (ld_valid && ld_last && !frame_end);
+    end
+  end
+
+  assign mark_error = mark_error_q;
   assign load_begin = begin_q;
   assign load_done  = done_q;
   assign load_slot  = written_slot_q;
diff --git a/rtl/engine/pitta_engine.sv b/rtl/engine/pitta_engine.sv
index 29ea080..cc31ef7 100644
--- a/rtl/engine/pitta_engine.sv
+++ b/rtl/engine/pitta_engine.sv
@@ -34,6 +34,7 @@ module pitta_engine #(
   logic        load_begin;
   logic        load_done;
   logic        load_slot;
+  logic        mark_error;
 
   logic        demap_start;
   logic        decode_start;
@@ -98,12 +99,14 @@ module pitta_engine #(
     .wr_data    (load_wr_data),
     .load_begin (load_begin),
     .load_done  (load_done),
-    .load_slot  (load_slot)
+    .load_slot  (load_slot),
+    .mark_error (mark_error)
   );
 
   channel_store u_channel_store (
-    .clk     (clk),
-    .rst_n   (core_rst_n),
+    .clk        (clk),
+    .rst_n      (core_rst_n),
+    .mark_error (mark_error),
     .rd_en   (cs_rd_en),
     .rd_slot (frame_slot),
     .rd_addr (cs_rd_addr),
