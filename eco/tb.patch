--- a/tb/lulua_bench_pkg.sv
+++ b/tb/lulua_bench_pkg.sv
@@ -146,6 +146,11 @@
     int unsigned predicted_corrected = 0;
     int unsigned predicted_uncorrectable = 0;
     int unsigned predicted_crc = 0;
+    int unsigned predicted_bytes = 0;
+    int unsigned slot_corrected = 0;
+    int unsigned slot_bytes = 0;
+    int unsigned fault_corrected = 0;
+    int unsigned fault_bytes = 0;
     int unsigned tx_data_flits = 0;
     int unsigned tx_replayed_flits = 0;
     int unsigned tx_fault_id = 0;
@@ -169,6 +174,7 @@
     int unsigned rx_delivered = 0;
     int unsigned rx_naks = 0;
     int unsigned rx_hold_naks = 0;
+    int unsigned rx_replays = 0;
     int unsigned rx_hold_headers = 0;
     int unsigned rx_trainings_in_data = 0;
     int unsigned codewords_corrected = 0;
@@ -395,6 +401,9 @@
         predicted_uncorrectable++;
       if (st.crc_error)
         predicted_crc++;
+      predicted_bytes += corrected_bytes(st);
+      slot_corrected += (st.corrected != 0);
+      slot_bytes += corrected_bytes(st);
       return status_good(st);
     endfunction
 
@@ -491,6 +500,8 @@
       if (faulted) begin
         tx_fault_id = f.id;
         tx_fault_cycle = cycle;
+        slot_corrected = 0;
+        slot_bytes = 0;
       end
       if (f != null)
         beats = f.beat;
@@ -523,6 +534,10 @@
         for (int c = 0; c < 4; c++)
           tx_words[m][c] = words[c];
       end
+      if (faulted) begin
+        fault_corrected = slot_corrected;
+        fault_bytes = slot_bytes;
+      end
       if (ack_check && !spoilt) begin
         ack_sent_at.push_back(cycle);
         ack_sent.push_back(h.ack_seq);
@@ -698,6 +713,8 @@
       fresh = good && h.kind == KIND_DATA && !replayed;
       if (fresh)
         rx_highest = h.seq;
+      if (replayed)
+        rx_replays++;
       if (good && h.kind == KIND_DATA)
         rx_seen = 1;
       if (good && h.kind == KIND_DATA && rx_faults.size() != 0
@@ -713,6 +730,9 @@
           cw[f0.module_index][30 * f0.beat + 28] = cw[f0.module_index][30 * f0.beat + 28] ^ 8'h80;
         st[f0.module_index] = decode(cw[f0.module_index], rx_slot);
         good = status_good(st[f0.module_index]);
+        // the dut sent this NAK even though the flit that carries it is spoilt here, so CNT_NAK counts it
+        if (h.nak)
+          rx_naks++;
         if (good)
           check(0, "armed receive fault did not spoil the flit");
       end
--- a/tb/lulua_ref_pkg.sv
+++ b/tb/lulua_ref_pkg.sv
@@ -249,6 +249,11 @@
     return !st.uncorrectable && !st.crc_error;
   endfunction
 
+  // what a decoded codeword adds to CNT_BYTES_CORRECTED; a corrected codeword that fails its crc still adds
+  function automatic int unsigned corrected_bytes(status_t st);
+    return st.uncorrectable ? 0 : int'(st.corrected);
+  endfunction
+
   // lane interleave, two lanes per 32-bit piece
   function automatic void to_words(input codeword_t cw, output word_t w [4]);
     int b;
--- a/tb/lulua_tb.sv
+++ b/tb/lulua_tb.sv
@@ -26,6 +26,8 @@
   localparam bit [11:0] REG_CNT_REWIND = 12'h030;
   localparam bit [11:0] REG_CNT_RETRAIN = 12'h034;
   localparam bit [11:0] REG_CNT_STATE_LOSS = 12'h038;
+  localparam bit [11:0] REG_CNT_BYTES_CORRECTED = 12'h03C;
+  localparam int COUNTERS = 8;
 
   localparam bit [1:0] RESP_OKAY = 2'd0;
   localparam bit [1:0] RESP_SLVERR = 2'd2;
@@ -239,6 +241,7 @@
   int unsigned axi_ready_percent = 100;
   int unsigned axi_accesses = 0;
   longint write_taken_at = 0;
+  longint read_taken_at = 0;
 
   // register values expected back
   bit [31:0] expected_replay = 32'h0200_0008;
@@ -249,6 +252,7 @@
   int unsigned base_uncorrectable = 0;
   int unsigned base_crc = 0;
   int unsigned base_naks = 0;
+  int unsigned base_bytes = 0;
 
   // monitors
   int unsigned link_rises = 0;
@@ -563,8 +567,10 @@
       w_pending = 0;
     if (write_open && !aw_pending && !w_pending)
       write_taken_at = cycle;
-    if (ar_pending && s_axi_arready === 1'b1)
+    if (ar_pending && s_axi_arready === 1'b1) begin
       ar_pending = 0;
+      read_taken_at = cycle;
+    end
     if (b_wait && s_axi_bvalid === 1'b1) begin
       if (bready_now) begin
         b_wait = 0;
@@ -692,6 +698,7 @@
       base_uncorrectable = partner.predicted_uncorrectable;
       base_crc = partner.predicted_crc;
       base_naks = partner.rx_naks;
+      base_bytes = partner.predicted_bytes;
     end
     if (core_rst_n === 1'b0 && core_rst_n_next) begin
       core_release_at = cycle;
@@ -839,11 +846,14 @@
     axi_traffic_running = 0;
   endtask
 
-  // axi reset alone in mid-traffic, with a read, or a write and a read of LOCK, presented in the cycle it ends
-  task automatic axi_reset_pulse(input string what, input int delay, input bit write_first = 0);
+  // axi reset alone in mid-traffic, with a read, or a write and a read of LOCK, presented in the cycle it ends;
+  // with a counter given, the read or the clear and the read go to that counter
+  task automatic axi_reset_pulse(input string what, input int delay, input bit write_first = 0,
+                                 input bit [11:0] counter = 0, input bit [31:0] counter_value = 0);
     bit traffic;
     int waited;
     bit [31:0] lock_value;
+    string access;
     traffic = axi_traffic_on;
     wait_cycles(delay);
     axi_traffic_on = 0;
@@ -854,10 +864,10 @@
     lock_value = expected_lock == 32'h6 ? 32'h5 : 32'h6;
     ax_req_write = write_first;
     ax_req_read = 1;
-    ax_req_addr = REG_LOCK;
+    ax_req_addr = counter != 0 ? counter : REG_LOCK;
     ax_req_data = lock_value;
     ax_req_strb = 4'hF;
-    ax_req_raddr = write_first ? REG_LOCK : REG_REPLAY;
+    ax_req_raddr = counter != 0 ? counter : write_first ? REG_LOCK : REG_REPLAY;
     ax_done = 0;
     ax_dropped = 0;
     ax_req = 1;
@@ -867,7 +877,17 @@
       @(posedge core_clk);
       waited++;
     end
-    if (write_first) begin
+    if (counter != 0) begin
+      if (write_first)
+        access = "clear and read";
+      else
+        access = "read";
+      check(ax_done && !ax_dropped && (!write_first || ax_bresp == RESP_OKAY) && ax_rresp == RESP_OKAY
+            && ax_rdata == (write_first ? 32'h0 : counter_value),
+            $sformatf("%s: %s of %h in the first cycle after the axi reset gave done %0d, %0d %0d %h, expected %h",
+                      what, access, counter, ax_done, ax_bresp, ax_rresp, ax_rdata,
+                      write_first ? 32'h0 : counter_value));
+    end else if (write_first) begin
       check(ax_done && !ax_dropped && ax_bresp == RESP_OKAY && ax_rresp == RESP_OKAY && ax_rdata == lock_value,
             $sformatf("%s: write and read of LOCK in the first cycle after the axi reset gave done %0d, %0d %0d %h",
                       what, ax_done, ax_bresp, ax_rresp, ax_rdata));
@@ -998,20 +1018,21 @@
   endtask
 
   task automatic clear_counters();
-    for (bit [11:0] a = REG_CNT_CORRECTED; a <= REG_CNT_STATE_LOSS; a += 4)
+    for (bit [11:0] a = REG_CNT_CORRECTED; a <= REG_CNT_BYTES_CORRECTED; a += 4)
       reg_write(a, 32'hFFFF_FFFF);
     base_corrected = partner.predicted_corrected;
     base_uncorrectable = partner.predicted_uncorrectable;
     base_crc = partner.predicted_crc;
     base_naks = partner.rx_naks;
+    base_bytes = partner.predicted_bytes;
   endtask
 
-  bit [31:0] counters [7] = '{default: 0};
+  bit [31:0] counters [COUNTERS] = '{default: 0};
 
   // error counters against the far end's prediction, and a negative value leaves a counter unchecked
   task automatic check_counters(input string what, input bit errors_known, input int naks, input int rewinds,
                                 input int retrains, input int state_losses);
-    for (int i = 0; i < 7; i++)
+    for (int i = 0; i < COUNTERS; i++)
       reg_read(REG_CNT_CORRECTED + 12'(4 * i), counters[i]);
     if (errors_known) begin
       check(counters[0] == partner.predicted_corrected - base_corrected,
@@ -1022,6 +1043,9 @@
                       partner.predicted_uncorrectable - base_uncorrectable));
       check(counters[2] == partner.predicted_crc - base_crc,
             $sformatf("%s: CNT_CRC %0d, expected %0d", what, counters[2], partner.predicted_crc - base_crc));
+      check(counters[7] == partner.predicted_bytes - base_bytes,
+            $sformatf("%s: CNT_BYTES_CORRECTED %0d, expected %0d", what, counters[7],
+                      partner.predicted_bytes - base_bytes));
     end
     if (!loopback)
       check(counters[3] == partner.rx_naks - base_naks,
@@ -1035,8 +1059,18 @@
     if (state_losses >= 0)
       check(counters[6] == state_losses,
             $sformatf("%s: CNT_STATE_LOSS %0d, expected %0d", what, counters[6], state_losses));
-    note($sformatf("%s: counters %0d %0d %0d %0d %0d %0d %0d", what, counters[0], counters[1], counters[2],
-                   counters[3], counters[4], counters[5], counters[6]));
+    note($sformatf("%s: counters %0d %0d %0d %0d %0d %0d %0d %0d", what, counters[0], counters[1], counters[2],
+                   counters[3], counters[4], counters[5], counters[6], counters[7]));
+  endtask
+
+  // CNT_BYTES_CORRECTED against the model, and the bytes that the last spoilt flit was meant to add
+  task automatic check_bytes(input string what, input int unsigned added);
+    bit [31:0] value;
+    reg_read(REG_CNT_BYTES_CORRECTED, value);
+    check(value == partner.predicted_bytes - base_bytes, $sformatf("%s: CNT_BYTES_CORRECTED %0d, expected %0d", what,
+                                                                   value, partner.predicted_bytes - base_bytes));
+    check(partner.fault_bytes == added, $sformatf("%s: the model corrects %0d bytes in the flit, %0d intended", what,
+                                                  partner.fault_bytes, added));
   endtask
 
   task automatic check_status_up(input string what, input bit partner_lost);
@@ -1310,6 +1344,59 @@
     wait_cycles(200);
     check_counters("DR-10 detected", 1, events, 0, 0, -1);
     drain("DR-10");
+
+    // corrected bytes, one module at a time
+    clear_counters();
+    for (int m = 0; m < 4; m++)
+      for (int bytes = 1; bytes <= 2; bytes++) begin
+        arm_tx(FAULT_BYTES, m, 0, 0, 9 + 17 * m, bytes == 1 ? 9 + 17 * m : 70 + 13 * m);
+        wait_tx_fault_closed($sformatf("corrected bytes, module %0d", m));
+        wait_cycles(20);
+        check_bytes($sformatf("%0d corrected bytes in module %0d", bytes, m), bytes);
+      end
+
+    // several modules in one slot, up to the 8 bytes that a slot can add
+    for (int m = 0; m < 4; m++)
+      arm_tx(FAULT_BYTES, m, 0, 0, 20 + m, m % 2 == 0 ? 20 + m : 100 + m);
+    wait_tx_fault_closed("corrected bytes, 1, 2, 1 and 2 in one slot");
+    wait_cycles(20);
+    check_bytes("1, 2, 1 and 2 corrected bytes in one slot", 6);
+    for (int m = 1; m < 4; m++)
+      arm_tx(FAULT_BYTES, m, 0, 0, 44 + m, m == 2 ? 44 + m : 111 + m);
+    wait_tx_fault_closed("corrected bytes, modules 1 to 3 in one slot");
+    wait_cycles(20);
+    check_bytes("2, 1 and 2 corrected bytes in modules 1 to 3 of one slot", 5);
+    for (int m = 0; m < 4; m++)
+      arm_tx(FAULT_BYTES, m, 0, 0, 40 + 3 * m, 121 + m);
+    wait_tx_fault_closed("corrected bytes, 2 in every module of one slot");
+    wait_cycles(20);
+    check_bytes("2 corrected bytes in every module of one slot", 8);
+    check_counters("corrected bytes", 1, 0, 0, 0, -1);
+
+    // an uncorrectable codeword adds nothing, next to a corrected one in the same flit
+    clear_counters();
+    for (int m = 0; m < 4; m++) begin
+      arm_tx(FAULT_UNCORRECTABLE, m, m);
+      arm_tx(FAULT_BYTES, (m + 1) % 4, 0, 0, 50, 61);
+      wait_tx_fault_closed($sformatf("uncorrectable codeword in module %0d", m));
+      wait_cycles(20);
+      check_bytes($sformatf("uncorrectable codeword in module %0d", m), 2);
+    end
+
+    // a corrected codeword that fails its crc adds its bytes, with the byte errors away from the byte that the crc
+    // fault changes
+    for (int m = 0; m < 4; m++) begin
+      arm_tx(FAULT_CRC, m, m);
+      arm_tx(FAULT_BYTES, m, 0, 0, 90 + m, m % 2 == 0 ? 90 + m : 31 + m);
+      wait_tx_fault_closed($sformatf("corrected codeword with a crc error in module %0d", m));
+      wait_cycles(20);
+      check_bytes($sformatf("corrected codeword with a crc error in module %0d", m), m % 2 == 0 ? 1 : 2);
+    end
+    check_counters("corrected bytes with errors", 1, 8, 0, 0, -1);
+    check(counters[0] == 8 && counters[1] == 4 && counters[2] >= 4,
+          $sformatf("corrected bytes with errors: CNT_CORRECTED %0d, CNT_UNCORRECTABLE %0d, CNT_CRC %0d", counters[0],
+                    counters[1], counters[2]));
+    drain("corrected bytes");
     check(link_falls == 0, "link dropped during error injection");
   endtask
 
@@ -1452,7 +1539,7 @@
 
   task automatic test_stall();
     real rx_interval;
-    int unsigned falls, timer_rewinds, holds, hold_naks;
+    int unsigned falls, timer_rewinds, holds, hold_naks, replays;
     longint refused_at;
     int waited;
     power_on();
@@ -1547,15 +1634,20 @@
     clear_counters();
     partner.naks.delete();
     partner.nak_twice = 1;
+    replays = partner.rx_replays;
     arm_rx(FAULT_UNCORRECTABLE, 3, 0);
     wait_rx_fault_closed("repeated NAK");
     check(!partner.nak_twice, "repeated NAK was never sent");
     check(partner.naks.size() == 2 && partner.naks[1].n == partner.naks[0].n && !partner.naks[1].hold,
           $sformatf("repeated NAK: far end sent %0d NAKs", partner.naks.size()));
-    if (partner.naks.size() != 0)
-      check(partner.naks[0].outstanding >= 2, $sformatf("repeated NAK: replay of %0d flits ends before the repeat",
-                                                         partner.naks[0].outstanding));
     wait_cycles(100);
+
+    // the replay resends every flit that the bridge sent before the first NAK reached it, so its length is counted
+    // at the far end and not taken from the flits that had arrived there when the NAK left
+    check(partner.rx_replays - replays >= 2, $sformatf("repeated NAK: replay of %0d flits ends before the repeat",
+                                                       partner.rx_replays - replays));
+    note($sformatf("repeated NAK: %0d flits replayed, %0d had reached the far end when the first NAK left",
+                   partner.rx_replays - replays, partner.naks.size() != 0 ? partner.naks[0].outstanding : 0));
     check_counters("repeated NAK", 1, 0, 1, 0, -1);
     drain("NAK during replay");
 
@@ -1594,6 +1686,8 @@
   int unsigned race_parity [2] = '{0, 0};
   longint race_last_high = -1000;
   longint race_first_low = 1000;
+  longint clear_kept_to = 0;
+  longint clear_lost_from = 0;
 
   task automatic clear_race(input string what);
     longint delay, probe_at, target, offset, last_high, first_low;
@@ -1657,15 +1751,107 @@
       race_last_high = last_high;
     if (first_low < race_first_low)
       race_first_low = first_low;
+    clear_kept_to = last_high;
+    clear_lost_from = first_low;
     reg_write(REG_CNT_CORRECTED, 32'h0);
     base_corrected = partner.predicted_corrected;
   endtask
 
+  // a clear or a read of one counter swept across the cycle in which a probe flit counts; the last offset that
+  // still sees the value before the probe and the first that sees it after come back in the two outputs
+  task automatic counter_race(input string what, input bit [11:0] register, input bit clear, output longint before_to,
+                              output longint after_from);
+    longint delay, probe_at, target, offset;
+    int unsigned mark, probe, ahead;
+    bit [31:0] value;
+    int waited;
+    bit bad_value;
+    bit in_time;
+    arm_tx(FAULT_LANE_WORD, 1, 0, 3);
+    wait_tx_fault_closed({what, ": calibration"});
+    check(rx_last_id == partner.tx_fault_id, $sformatf("%s: calibration flit missed", what));
+    delay = rx_last_at - partner.tx_fault_cycle;
+    before_to = -1000;
+    after_from = 1000;
+    bad_value = 0;
+    in_time = 1;
+    for (int step = 0; step < 16; step++) begin
+      // corrected codewords in three modules twelve flits ahead of the probe, so that a read sees them first
+      reg_write(register, 32'h0);
+      mark = register == REG_CNT_BYTES_CORRECTED ? partner.predicted_bytes : partner.predicted_corrected;
+      arm_tx(FAULT_BYTES, 0, 0, 0, 12, 77);
+      arm_tx(FAULT_BYTES, 1, 0, 0, 30, 30);
+      arm_tx(FAULT_BYTES, 2, 0, 0, 64, 101);
+      arm_tx(FAULT_BYTES, 0, 0, 0, 5, 5, 12);
+      arm_tx(FAULT_BYTES, 3, 0, 0, 18, 90, 12);
+      waited = 0;
+      while (partner.tx_faults.size() != 0 && waited < 500) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      probe = register == REG_CNT_BYTES_CORRECTED ? partner.fault_bytes : partner.fault_corrected;
+      ahead = (register == REG_CNT_BYTES_CORRECTED ? partner.predicted_bytes : partner.predicted_corrected) - mark
+              - probe;
+      probe_at = partner.tx_fault_cycle + delay;
+      watch_id = partner.tx_fault_id;
+      target = probe_at - 12 + step;
+      if (cycle >= target)
+        in_time = 0;
+      while (cycle < target)
+        @(posedge core_clk);
+      if (clear) begin
+        reg_write(register, 32'hFFFF_FFFF);
+        offset = write_taken_at - probe_at;
+      end else begin
+        reg_read(register, value);
+        offset = read_taken_at - probe_at;
+      end
+      wait_tx_fault_closed({what, ": probe"});
+      check(watch_at == probe_at, $sformatf("%s: probe at fab_rx %0d cycles off the calibration", what,
+                                            watch_at - probe_at));
+      wait_cycles(20);
+      if (clear)
+        reg_read(register, value);
+      note($sformatf("%s: %s %0d cycles from the probe's fab_rx_first gives %0d (%0d ahead, %0d in the probe)", what,
+                     clear ? "clear" : "read", offset, value, ahead, probe));
+      if (value == (clear ? probe : ahead)) begin
+        if (offset > before_to)
+          before_to = offset;
+      end else if (value == (clear ? 0 : ahead + probe)) begin
+        if (offset < after_from)
+          after_from = offset;
+      end else begin
+        bad_value = 1;
+      end
+    end
+    check(in_time, $sformatf("%s: not every access could be placed", what));
+    check(!bad_value, $sformatf("%s: a value neither before nor after the probe's increment", what));
+    check(before_to < after_from && before_to > -1000 && after_from < 1000,
+          $sformatf("%s: not a single step, last before at %0d, first after at %0d", what, before_to, after_from));
+    reg_write(register, 32'h0);
+    base_corrected = partner.predicted_corrected;
+    base_bytes = partner.predicted_bytes;
+  endtask
+
+  // both counters count the same codewords, so a clear or a read must meet their increments at one step
+  task automatic bytes_race(input string what);
+    longint bytes_to, bytes_from, corrected_to, corrected_from;
+    counter_race({what, ": CNT_BYTES_CORRECTED clear race"}, REG_CNT_BYTES_CORRECTED, 1, bytes_to, bytes_from);
+    check(bytes_to < clear_lost_from && clear_kept_to < bytes_from,
+          $sformatf("%s: a clear keeps the increment up to %0d for CNT_BYTES_CORRECTED, %0d for CNT_CORRECTED", what,
+                    bytes_to, clear_kept_to));
+    counter_race({what, ": CNT_BYTES_CORRECTED read race"}, REG_CNT_BYTES_CORRECTED, 0, bytes_to, bytes_from);
+    counter_race({what, ": CNT_CORRECTED read race"}, REG_CNT_CORRECTED, 0, corrected_to, corrected_from);
+    check(bytes_to < corrected_from && corrected_to < bytes_from,
+          $sformatf("%s: a read sees the value before the increment up to %0d for CNT_BYTES_CORRECTED, %0d for %s",
+                    what, bytes_to, corrected_to, "CNT_CORRECTED"));
+  endtask
+
   task automatic test_axi();
     bit [31:0] data;
     bit [1:0] bresp, rresp;
     bit dropped;
-    bit [31:0] saved [7];
+    bit [31:0] saved [COUNTERS];
     int unsigned falls;
     power_on();
     check_reset_values("power-on");
@@ -1688,7 +1874,13 @@
     check(link_falls == falls, "LANE_EN written with every lane enabled retrained the link");
     reg_read(12'h018, data, RESP_SLVERR);
     check(data == 0, "read outside the map returns nonzero data");
-    reg_read(12'h03C, data, RESP_SLVERR);
+    reg_read(12'h040, data, RESP_SLVERR);
+    check(data == 0, "read outside the map returns nonzero data");
+    reg_write(12'h040, 32'h1, 4'hF, RESP_SLVERR);
+    reg_expect(REG_CNT_BYTES_CORRECTED, 32'h0, "CNT_BYTES_CORRECTED with no error seen");
+    reg_write(REG_CNT_BYTES_CORRECTED, 32'h0);
+    reg_read(12'h03E, data, RESP_SLVERR);
+    check(data == 0, "misaligned read returns nonzero data");
     reg_read(12'hFFC, data, RESP_SLVERR);
     check(data == 0, "read outside the map returns nonzero data");
     reg_write(12'h01C, 32'h1, 4'hF, RESP_SLVERR);
@@ -1711,6 +1903,16 @@
     reg_expect(REG_CNT_CORRECTED, 32'h0, "CNT_CORRECTED after a clear");
     base_corrected = partner.predicted_corrected;
 
+    // each clear reaches its own counter only, and any value clears
+    check(partner.predicted_bytes != base_bytes, "no corrected byte to clear");
+    reg_write(REG_CNT_STATE_LOSS, 32'h0);
+    reg_write(12'h040, 32'h0, 4'hF, RESP_SLVERR);
+    reg_expect(REG_CNT_BYTES_CORRECTED, partner.predicted_bytes - base_bytes,
+               "CNT_BYTES_CORRECTED after one correctable word and clears of its neighbours");
+    reg_write(REG_CNT_BYTES_CORRECTED, 32'h8000_0001);
+    reg_expect(REG_CNT_BYTES_CORRECTED, 32'h0, "CNT_BYTES_CORRECTED after a clear");
+    base_bytes = partner.predicted_bytes;
+
     // retrain from software
     reg_write(REG_CTRL, 32'h2);
     reg_expect(REG_CTRL, 32'h0, "CTRL.retrain reads 0");
@@ -1723,7 +1925,7 @@
     set_replay(384, 6);
     expected_lock = 32'h5;
     reg_write(REG_LOCK, expected_lock);
-    for (int i = 0; i < 7; i++)
+    for (int i = 0; i < COUNTERS; i++)
       reg_read(REG_CNT_CORRECTED + 12'(4 * i), saved[i]);
     falls = link_falls;
     axi_ready_percent = 50;
@@ -1735,7 +1937,7 @@
     reg_expect(REG_REPLAY, expected_replay, "DR-7: REPLAY after the axi reset");
     reg_expect(REG_LOCK, expected_lock, "DR-7: LOCK after the axi reset");
     reg_expect(REG_LANE_EN_LO, 32'hFFFF_FFFF, "DR-7: LANE_EN_LO after the axi reset");
-    for (int i = 0; i < 7; i++)
+    for (int i = 0; i < COUNTERS; i++)
       reg_expect(REG_CNT_CORRECTED + 12'(4 * i), saved[i], "DR-7: counter after the axi reset");
     check(link_falls == falls, "DR-7: link dropped at an axi reset");
 
@@ -1752,6 +1954,7 @@
       check_reset_values($sformatf("DR-5 core reset %0d", offset));
       check_status_up($sformatf("DR-5 core reset %0d", offset), 0);
       clear_race($sformatf("DR-5 core reset %0d", offset));
+      bytes_race($sformatf("DR-5 core reset %0d", offset));
     end
     check(race_parity[0] != 0 && race_parity[1] != 0,
           $sformatf("counter clears fell on %0d even and %0d odd cycles from the increment, both are needed",
@@ -1797,6 +2000,18 @@
       axi_reset_pulse("axi reset", 41 + offset, 1'(offset));
       wait_cycles(100);
     end
+
+    // CNT_BYTES_CORRECTED read, then cleared and read, in the first cycle after an axi reset
+    arm_tx(FAULT_BYTES, 2, 0, 0, 11, 77);
+    wait_tx_fault_closed("corrected bytes before an axi reset");
+    wait_cycles(20);
+    check(partner.predicted_bytes != base_bytes, "no corrected byte before the axi reset");
+    for (int offset = 0; offset < 2; offset++) begin
+      axi_reset_pulse("axi reset", 43 + offset, 1'(offset), REG_CNT_BYTES_CORRECTED,
+                      partner.predicted_bytes - base_bytes);
+      wait_cycles(100);
+    end
+    base_bytes = partner.predicted_bytes;
     check(link_falls == falls, "axi reset dropped the link");
 
     // each receive reset alone, released at each offset within the far end's slot
@@ -1967,10 +2182,12 @@
 
   // a core reset swept across the cycle in which a flit's corrected and uncorrectable codewords count
   task automatic reset_race(input string what);
-    bit [11:0] counter_regs [5] = '{REG_CNT_CORRECTED, REG_CNT_UNCORRECTABLE, REG_CNT_CRC, REG_CNT_NAK,
-                                    REG_CNT_RETRAIN};
+    bit [11:0] counter_regs [6] = '{REG_CNT_CORRECTED, REG_CNT_UNCORRECTABLE, REG_CNT_CRC, REG_CNT_NAK,
+                                    REG_CNT_RETRAIN, REG_CNT_BYTES_CORRECTED};
     longint delay;
     bit [31:0] value;
+    bit [1:0] bresp, rresp;
+    bit dropped;
     int waited;
     for (int offset = -8; offset <= 1; offset++) begin
       // calibrated again after every training, because the read start moves the decode by up to three cycles
@@ -1987,6 +2204,8 @@
         @(posedge core_clk);
         waited++;
       end
+      check(partner.predicted_bytes != base_bytes, $sformatf("%s: no corrected byte before the reset at offset %0d",
+                                                             what, offset));
       core_reset_cycle = partner.tx_fault_cycle + delay + offset;
       check(core_reset_cycle > cycle + 8, $sformatf("%s: reset at offset %0d could not be placed", what, offset));
       waited = 0;
@@ -1998,6 +2217,13 @@
       core_reset_cycle = -1;
       while (reset_release != 0)
         @(posedge core_clk);
+
+      // CNT_BYTES_CORRECTED offered in the first cycle after the reset, cleared first at odd offsets
+      axi_access(offset % 2 != 0, 1, REG_CNT_BYTES_CORRECTED, 32'hFFFF_FFFF, 4'hF, REG_CNT_BYTES_CORRECTED, bresp,
+                 rresp, value, dropped);
+      check(!dropped && (offset % 2 == 0 || bresp == RESP_OKAY) && rresp == RESP_OKAY && value == 0,
+            $sformatf("%s: CNT_BYTES_CORRECTED in the first cycle after a core reset at offset %0d gave %0d %0d %h",
+                      what, offset, bresp, rresp, value));
       driver_enable = 1;
       wait_link_up($sformatf("%s, offset %0d", what, offset));
 
@@ -2010,6 +2236,7 @@
       base_uncorrectable = partner.predicted_uncorrectable;
       base_crc = partner.predicted_crc;
       base_naks = partner.rx_naks;
+      base_bytes = partner.predicted_bytes;
     end
     wait_cycles(100);
     drain(what);
