diff -ru a/rtl/d2d/d2d_csr.sv b/rtl/d2d/d2d_csr.sv
--- a/rtl/d2d/d2d_csr.sv
+++ b/rtl/d2d/d2d_csr.sv
@@ -28,6 +28,8 @@
   output logic [15:0] cfg_replay_timer,
   output logic [3:0]  cfg_loss_limit,
   output logic        ctrl_retrain,
+  input  logic        hold_counters,
+  output logic        hold_counters_next,
 
   input  logic [10:0] status,
   input  logic [2:0]  count_corrected,
@@ -82,6 +84,11 @@
   logic [31:0] counter [COUNTERS];
   logic [2:0]  increment [COUNTERS - 1];
   logic [3:0]  bytes_increment;
+  logic        ctrl_offered;
+  logic        clear_offered;
+  logic        ctrl_write;
+  logic        hold_next;
+  logic        clear_all;
 
   function automatic logic mapped(input logic [11:0] address);
     logic [9:0] word;
@@ -129,6 +136,8 @@
             write_word <= s_axi_awaddr[11:2];
             write_data <= s_axi_wdata;
             write_strb <= s_axi_wstrb;
+            ctrl_offered <= s_axi_awaddr[5:2] == WORD_CTRL[3:0] && s_axi_wstrb[0];
+            clear_offered <= s_axi_awaddr[5:2] == WORD_CTRL[3:0] && s_axi_wstrb[0] && s_axi_wdata[3];
             access_error <= !mapped(s_axi_awaddr);
             write_pending <= mapped(s_axi_awaddr);
             access <= WRITE_APPLY;
@@ -191,6 +200,7 @@
   always_comb begin
     read_value = '0;
     case (read_word)
+      WORD_CTRL: read_value = {29'h0, hold_counters, 2'b00};
       WORD_LANE_EN_LO: read_value = lane_en_lo;
       WORD_LANE_EN_HI: read_value = lane_en_hi;
       WORD_REPLAY: read_value = {replay_timer, 8'h00, replay_limit};
@@ -209,6 +219,15 @@
   // an accepted write is held for one axi cycle and is applied in its first core cycle only
   assign write_strobe = write_pending && !axi_clk_phase;
 
+  // CTRL: retrain [1], hold_counters [2] and clear_counters [3] are written with byte
+  // strobe 0; clear_counters is not stored and reads 0. the low word bits of a write of CTRL
+  // are decoded as it is offered and the high ones with the strobe, as for a counter's own
+  // clear, since the counters' clears leave no time for a whole decode of write_word
+  assign ctrl_write = write_strobe && write_word[9:4] == 6'd0 && ctrl_offered;
+  assign clear_all = write_strobe && write_word[9:4] == 6'd0 && clear_offered;
+  assign hold_next = ctrl_write ? write_data[2] : hold_counters;
+  assign hold_counters_next = core_rst_n && hold_next;
+
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       lane_en_lo <= 32'hFFFF_FFFF;
@@ -242,8 +261,11 @@
   end
 
   // error counters
+  // a counter takes each increment one cycle after it is registered here, so an increment
+  // is dropped as it is registered when hold_counters will be 1 in the cycle that takes it;
+  // the counters then see no event in a held cycle, their clears included
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n) begin
+    if (!core_rst_n || hold_next) begin
       for (int i = 0; i < COUNTERS - 1; i++)
         increment[i] <= 3'd0;
       bytes_increment <= 4'd0;
@@ -271,10 +293,10 @@
       assign step = {1'b0, increment[i]};
     end
 
-    assign clear = write_strobe && write_word == WORD_COUNTER + 10'(i);
+    assign clear = (write_strobe && write_word == WORD_COUNTER + 10'(i)) || clear_all;
     assign sum = {1'b0, counter[i]} + {29'd0, step};
 
-    // an increment in the cycle of a clear is kept
+    // an increment in the cycle of a clear is kept; a held cycle has none
     always_ff @(posedge core_clk) begin
       if (!core_rst_n)
         counter[i] <= '0;
diff -ru a/rtl/d2d/lulua_d2d.sv b/rtl/d2d/lulua_d2d.sv
--- a/rtl/d2d/lulua_d2d.sv
+++ b/rtl/d2d/lulua_d2d.sv
@@ -66,6 +66,8 @@
   logic [15:0]  cfg_replay_timer;
   logic [3:0]   cfg_loss_limit;
   logic         ctrl_retrain;
+  logic         hold_counters_next;
+  logic         spare_flop_20;
 
   logic [1:0]   phase;
   logic         choose;
@@ -138,6 +140,13 @@
   );
 
   // registers
+  // hold_counters of the register block, from release 1.3; the ECO makes it from this spare
+  // flop of release 1.2's top, and the register takes the flop's name so that the proofs of
+  // the ECO pair the two
+  always_ff @(posedge core_clk) begin
+    spare_flop_20 <= hold_counters_next;
+  end
+
   d2d_csr u_csr (
     .core_clk(core_clk),
     .core_rst_n(core_rst_sync_n),
@@ -166,6 +175,8 @@
     .cfg_replay_timer(cfg_replay_timer),
     .cfg_loss_limit(cfg_loss_limit),
     .ctrl_retrain(ctrl_retrain),
+    .hold_counters(spare_flop_20),
+    .hold_counters_next(hold_counters_next),
     .status({partner_lost, lanes_disabled, partner_locked, lk_rx_lock, fab_link_up, rx_data_phase, link_state}),
     .count_corrected(count_corrected),
     .count_uncorrectable(count_uncorrectable),
