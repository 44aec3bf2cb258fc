diff --git a/rtl/top/collector.sv b/rtl/top/collector.sv
index d6570ef..583e939 100644
--- a/rtl/top/collector.sv
+++ b/rtl/top/collector.sv
@@ -16,7 +16,8 @@ module collector (
   input  logic            out_ready,
 
   output logic            count_frame_out,
-  output logic            count_out_stall
+  output logic            count_out_stall,
+  output logic            overrun
 );
 
   logic [3:0]       capture_valid;
@@ -44,6 +45,7 @@ module collector (
   logic             out_load;
 
   logic [1:0]       release_engine;
+  logic             overrun_q;
 
   // decision capture, next to the buffers
   always_ff @(posedge clk or negedge rst_n) begin
@@ -83,6 +85,17 @@ module collector (
     end
   end
 
+  // a decision of engine 2 into its full buffer is kept until reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun_q <= 1'b0;
+    end else begin
+      overrun_q <= overrun_q || (capture_valid[2] && buffer_full[2]);
+    end
+  end
+
+  assign overrun = overrun_q;
+
   // read in dispatch order
   assign fetch_load = !fetch_valid || !skid_valid;
   assign issue = fetch_load && buffer_full[read_engine];
diff --git a/rtl/top/pitta_idd.sv b/rtl/top/pitta_idd.sv
index 7b5992e..7bb7d0d 100644
--- a/rtl/top/pitta_idd.sv
+++ b/rtl/top/pitta_idd.sv
@@ -72,6 +72,7 @@ module pitta_idd #(
   logic             count_frame_out;
   logic             count_out_stall;
   logic             north_in_frame;
+  logic             overrun;
   logic             north_frame_in;
   logic             north_dropped;
   logic             north_short;
@@ -285,7 +286,8 @@ module pitta_idd #(
     .out_last        (out_last),
     .out_ready       (out_ready),
     .count_frame_out (count_frame_out),
-    .count_out_stall (count_out_stall)
+    .count_out_stall (count_out_stall),
+    .overrun         (overrun)
   );
 
   reg_port #(
@@ -312,7 +314,8 @@ module pitta_idd #(
     .st_busy         (st_busy),
     .dec_done        (dec_done),
     .buffer_full     (buffer_full),
-    .in_frame        (north_in_frame)
+    .in_frame        (north_in_frame),
+    .overrun         (overrun)
   );
 
 endmodule
diff --git a/rtl/top/reg_port.sv b/rtl/top/reg_port.sv
index 23c3546..a9eeadb 100644
--- a/rtl/top/reg_port.sv
+++ b/rtl/top/reg_port.sv
@@ -24,7 +24,8 @@ module reg_port #(
   input  logic [3:0]  st_busy,
   input  logic [3:0]  dec_done,
   input  logic [3:0]  buffer_full,
-  input  logic        in_frame
+  input  logic        in_frame,
+  input  logic        overrun
 );
 
   typedef enum logic [2:0] {
@@ -176,7 +177,7 @@ module reg_port #(
     case (port_addr)
       8'h00: read_value = ID_VALUE;
       8'h01: read_value = {4'd0, ENGINES, 8'(WINDOW)};
-      8'h03: read_value = {7'd0, in_frame, buffer_full, st_busy};
+      8'h03: read_value = {7'd0, in_frame || overrun, buffer_full, st_busy};
       default: begin
         if (port_addr[7:4] == 4'h1 && !port_addr[0]) begin
           read_value    = selected_counter[15:0];
