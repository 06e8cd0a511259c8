--- a/rtl/d2d/d2d_csr.sv
+++ b/rtl/d2d/d2d_csr.sv
@@ -36,7 +36,8 @@
   input  logic        count_nak,
   input  logic        count_rewind,
   input  logic        count_retrain,
-  input  logic        count_state_loss
+  input  logic        count_state_loss,
+  input  logic [3:0]  count_bytes
 );
 
   localparam logic [9:0] WORD_CTRL = 10'h000;
@@ -46,7 +47,7 @@
   localparam logic [9:0] WORD_LOCK = 10'h004;
   localparam logic [9:0] WORD_STATUS = 10'h005;
   localparam logic [9:0] WORD_COUNTER = 10'h008;
-  localparam int COUNTERS = 7;
+  localparam int COUNTERS = 8;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -79,7 +80,8 @@
   logic [15:0] replay_timer;
   logic [3:0]  loss_limit;
   logic [31:0] counter [COUNTERS];
-  logic [2:0]  increment [COUNTERS];
+  logic [2:0]  increment [COUNTERS - 1];
+  logic [3:0]  bytes_increment;
 
   function automatic logic mapped(input logic [11:0] address);
     logic [9:0] word;
@@ -242,8 +244,9 @@
   // error counters
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
-      for (int i = 0; i < COUNTERS; i++)
+      for (int i = 0; i < COUNTERS - 1; i++)
         increment[i] <= 3'd0;
+      bytes_increment <= 4'd0;
     end else begin
       increment[0] <= count_corrected;
       increment[1] <= count_uncorrectable;
@@ -252,22 +255,31 @@
       increment[4] <= {2'b00, count_rewind};
       increment[5] <= {2'b00, count_retrain};
       increment[6] <= {2'b00, count_state_loss};
+      bytes_increment <= count_bytes;
     end
   end
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic        clear;
+    logic [3:0]  step;
     logic [32:0] sum;
 
+    // the last counter takes corrected bytes, up to 8 a slot
+    if (i == COUNTERS - 1) begin : g_bytes
+      assign step = bytes_increment;
+    end else begin : g_codewords
+      assign step = {1'b0, increment[i]};
+    end
+
     assign clear = write_strobe && write_word == WORD_COUNTER + 10'(i);
-    assign sum = {1'b0, counter[i]} + {30'd0, increment[i]};
+    assign sum = {1'b0, counter[i]} + {29'd0, step};
 
     // an increment in the cycle of a clear is kept
     always_ff @(posedge core_clk) begin
       if (!core_rst_n)
         counter[i] <= '0;
       else if (clear)
-        counter[i] <= {29'd0, increment[i]};
+        counter[i] <= {28'd0, step};
       else if (sum[32])
         counter[i] <= 32'hFFFF_FFFF;
       else
--- a/rtl/d2d/d2d_link_rx.sv
+++ b/rtl/d2d/d2d_link_rx.sv
@@ -29,7 +29,8 @@
 
   output logic [2:0]   count_corrected,
   output logic [2:0]   count_uncorrectable,
-  output logic [2:0]   count_crc
+  output logic [2:0]   count_crc,
+  output logic [3:0]   count_bytes
 );
 
   typedef enum logic [1:0] {
@@ -67,6 +68,7 @@
   logic [2:0]   corrected_sum;
   logic [2:0]   uncorrectable_sum;
   logic [2:0]   crc_sum;
+  logic [3:0]   bytes_sum;
 
   // input registers beside the partitions
   always_ff @(posedge clk) begin
@@ -210,11 +212,13 @@
     corrected_sum = 3'd0;
     uncorrectable_sum = 3'd0;
     crc_sum = 3'd0;
+    bytes_sum = 4'd0;
     for (int m = 0; m < 4; m++) begin
       if (rx_data_phase && first[m] && !train[m]) begin
         corrected_sum = corrected_sum + {2'd0, status[m][1:0] != 2'd0};
         uncorrectable_sum = uncorrectable_sum + {2'd0, status[m][2]};
         crc_sum = crc_sum + {2'd0, status[m][3]};
+        bytes_sum = bytes_sum + {2'd0, status[m][1:0]};
       end
     end
   end
@@ -224,10 +228,12 @@
       count_corrected <= 3'd0;
       count_uncorrectable <= 3'd0;
       count_crc <= 3'd0;
+      count_bytes <= 4'd0;
     end else begin
       count_corrected <= corrected_sum;
       count_uncorrectable <= uncorrectable_sum;
       count_crc <= crc_sum;
+      count_bytes <= bytes_sum;
     end
   end
 
--- a/rtl/d2d/lulua_d2d.sv
+++ b/rtl/d2d/lulua_d2d.sv
@@ -103,6 +103,7 @@
   logic [2:0]   count_corrected;
   logic [2:0]   count_uncorrectable;
   logic [2:0]   count_crc;
+  logic [3:0]   count_bytes;
 
   logic [959:0] lk_tx_data;
   logic [3:0]   lk_tx_valid;
@@ -172,7 +173,8 @@
     .count_nak(nak_sent),
     .count_rewind(rewind_event),
     .count_retrain(retrain_event),
-    .count_state_loss(state_loss_event)
+    .count_state_loss(state_loss_event),
+    .count_bytes(count_bytes)
   );
 
   // link training
@@ -299,7 +301,8 @@
     .fab_rx_credit(fab_rx_credit),
     .count_corrected(count_corrected),
     .count_uncorrectable(count_uncorrectable),
-    .count_crc(count_crc)
+    .count_crc(count_crc),
+    .count_bytes(count_bytes)
   );
 
   // partitions
