diff -ruN a/tb/lulua_bench_pkg.sv b/tb/lulua_bench_pkg.sv
--- a/tb/lulua_bench_pkg.sv
+++ b/tb/lulua_bench_pkg.sv
@@ -135,6 +135,38 @@
     int unsigned state_losses = 0;
     int unsigned flits_lost = 0;
 
+    // loss of state taken once per fresh partner, and this end's own core reset
+    bit loss_taken = 0;
+    bit lock_late = 0;
+    int unsigned quiet_left = 0;
+    int unsigned hold_left = 0;
+    longint dut_reset_cycle = -1000;
+    int unsigned own_resets = 0;
+    bit drop_old_flits = 0;
+    bit drop_fabric_flits = 0;
+    int unsigned fabric_taken_id = 0;
+    bit sent_kept_zero = 0;
+    int unsigned kept_zero_epoch = 0;
+
+    // kept against the dut's deliveries, where the dut's first delivery since its core reset is given
+    bit kept_checks = 0;
+    longint dut_first_delivery = -1;
+    int unsigned kept_errors = 0;
+
+    // test hooks: marker-like payload, a flipped kept bit, acknowledgements held back, a watched seq
+    bit [3:0] marker_modules = 0;
+    int unsigned train_sent = 0;
+    int unsigned flip_kept_at = 0;
+    bit flip_first_locked = 0;
+    bit flipped = 0;
+    bit ack_freeze = 0;
+    byte_t ack_frozen = 0;
+    bit ack_mark = 0;
+    int unsigned ack_flit_id = 0;
+    bit watch_seq_on = 0;
+    byte_t watch_seq = 0;
+    longint watch_seq_at = -1;
+
     // transmit
     byte_t tx_slot = 0;
     int tx_phase = 0;
@@ -214,6 +246,8 @@
       kept = 0;
       dut_loss_allowed = 1;
       next_id = 1;
+      lock_late = 1;
+      hold_left = link.replay_timer;
       enter_train("power-up");
       train_entries = 0;
     endfunction
@@ -221,6 +255,7 @@
     function void enter_train(string reason);
       state = LS_TRAIN;
       train_entries++;
+      train_sent = 0;
       train_reason = reason;
       rx_locked = 0;
       rx_data = 0;
@@ -236,6 +271,28 @@
       forget_acks();
     endfunction
 
+    // own core reset: the lanes carry zeros for the quiet cycles, then training starts from slot 0 with kept = 0.
+    // The first search waits for the replay timer, so that a data_next that the dut sent before it saw the reset
+    // never sets kept. The far end then locks only once the dut reports locked = 1, because after a reset of both
+    // ends the bench expects the dut to read this end's kept = 0 and count the loss.
+    function void core_reset(int unsigned quiet);
+      own_resets++;
+      quiet_left = quiet;
+      hold_left = link.replay_timer;
+      link.clear();
+      for (int i = 0; i < 256; i++)
+        replay_buffer[i] = null;
+      rx_seen = 0;
+      kept = 0;
+      loss_taken = 0;
+      lock_late = 1;
+      drop_old_flits = sent_q.size() != 0;
+      drop_fabric_flits = 1;
+      enter_train("core reset");
+      tx_phase = 0;
+      tx_slot = 0;
+    endfunction
+
     // headers sent near a training may never be read, so the floor starts again
     function void forget_acks();
       ack_sent_at.delete();
@@ -261,10 +318,6 @@
 
     // the dut sent kept = 0
     virtual function void peer_lost_state();
-      if (checks_on && !dut_loss_allowed) begin
-        check(0, "dut sent kept=0 without a core reset since its last data phase");
-        dut_loss_allowed = 1;
-      end
       if (loss_epoch == current_epoch && state_losses != 0)
         return;
       loss_epoch = current_epoch;
@@ -289,7 +342,18 @@
     virtual function flit take_new();
       flit f;
       f = new(next_id, tag, seed);
+      f.epoch = own_resets;
       next_id++;
+      // word 0 of every lane of the chosen modules reads as the training marker
+      for (int m = 1; m < 4; m++)
+        if (marker_modules[m]) begin
+          for (int j = 0; j < 16; j++)
+            f.beat[0][8 * (30 * m + j) +: 8] = 8'h8F;
+          for (int j = 16; j < 30; j++)
+            f.beat[0][8 * (30 * m + j) +: 8] = 8'hB3;
+          f.beat[1][8 * (30 * m) +: 16] = 16'hB3B3;
+        end
+      marker_modules = 0;
       sent_q.push_back(f);
       return f;
     endfunction
@@ -428,7 +492,7 @@
         LS_ALIGNED:
           if (!rx_locked)
             state = LS_TRAIN;
-          else if (peer_locked)
+          else if (peer_locked && kept)
             state = LS_DATA_NEXT;
         default: ;
       endcase
@@ -442,10 +506,30 @@
           for (int c = 0; c < 4; c++)
             tx_words[m][c] = words[c];
         end
+        if (!kept) begin
+          sent_kept_zero = 1;
+          kept_zero_epoch = current_epoch;
+        end
+        train_sent++;
+        if (flip_kept_at != 0 && train_sent == flip_kept_at) begin
+          tx_words[0][2][1] = !tx_words[0][2][1];
+          flip_kept_at = 0;
+          flipped = 1;
+        end
+        if (flip_first_locked && state == LS_ALIGNED && !kept) begin
+          tx_words[0][2][1] = !tx_words[0][2][1];
+          flip_first_locked = 0;
+          flipped = 1;
+        end
         if (state == LS_DATA_NEXT) begin
           state = LS_DATA;
-          kept = 1;
           link.resume();
+          // flits made before this end's core reset that the dut has not delivered by now are lost
+          while (drop_old_flits && sent_q.size() != 0 && sent_q[0].epoch < own_resets) begin
+            void'(sent_q.pop_front());
+            flits_lost++;
+          end
+          drop_old_flits = 0;
         end
         return;
       end
@@ -478,6 +562,14 @@
       end
       repeat_nak = link.nak_pending && nak_twice;
       h = link.tx_header((f == null || hidden) ? KIND_IDLE : KIND_DATA, hidden ? byte_t'(0) : seq);
+      // a long round trip: the acknowledgement stays at the frozen number, and the first data flit that carries a
+      // new one is named
+      if (ack_freeze)
+        h.ack_seq = ack_frozen;
+      if (ack_mark && f != null && !hidden && !h.nak) begin
+        ack_mark = 0;
+        ack_flit_id = f.id;
+      end
       if (repeat_nak) begin
         // the next header repeats the NAK, which the dut must ignore
         link.nak_pending = 1;
@@ -564,45 +656,83 @@
       return count;
     endfunction
 
-    // training fields from the first lane that carries a consistent codeword
+    // training fields, only when every lane with the marker carries the same consistent words, so that one
+    // flipped flag makes the codeword no training codeword at all
     function bit training_fields(output byte_t slot, output train_flags_t flags);
       bit [15:0] w1, w2, w3;
+      bit found;
+      found = 0;
+      slot = 0;
+      flags = 0;
       for (int m = 0; m < 4; m++)
         for (int l = 0; l < 16; l++) begin
+          if (rx_words[m][0][16 * l +: 16] != MARKER)
+            continue;
           w1 = rx_words[m][1][16 * l +: 16];
           w2 = rx_words[m][2][16 * l +: 16];
           w3 = rx_words[m][3][16 * l +: 16];
-          if (rx_words[m][0][16 * l +: 16] == MARKER && w1[15:8] == 0 && w3[15:8] == 0
-              && w3[7:0] == ~w1[7:0] && w2[15:3] == 0) begin
-            slot = w1[7:0];
-            flags = w2[2:0];
-            return 1;
-          end
+          if (w1[15:8] != 0 || w3[15:8] != 0 || w3[7:0] != ~w1[7:0] || w2[15:3] != 0)
+            return 0;
+          if (found && (w1[7:0] != slot || w2[2:0] != flags))
+            return 0;
+          slot = w1[7:0];
+          flags = w2[2:0];
+          found = 1;
         end
-      return 0;
+      return found;
     endfunction
 
-    function void take_training(train_flags_t flags);
+    function void take_training(train_flags_t flags, longint port_cycle);
       peer_locked = flags.locked;
-      if (!flags.kept)
-        peer_lost_state();
+      if (kept_checks && !flags.kept && dut_first_delivery >= 0 && port_cycle > dut_first_delivery + 4) begin
+        kept_errors++;
+        check(0, $sformatf("dut sent kept=0 at %0d after it delivered a flit at %0d", port_cycle, dut_first_delivery));
+      end
+      if (kept_checks && flags.data_next && !flags.kept) begin
+        kept_errors++;
+        check(0, "dut sent data_next with kept=0");
+      end
+
+      // a fresh dut: its loss is taken once, and this end keeps its state from then on
+      if (!flags.kept && checks_on && !dut_loss_allowed) begin
+        check(0, "dut sent kept=0 without a core reset since its last data phase");
+        dut_loss_allowed = 1;
+      end
+      if (!flags.kept && (state == LS_TRAIN || state == LS_ALIGNED)) begin
+        if (!loss_taken)
+          peer_lost_state();
+        loss_taken = 1;
+        kept = 1;
+      end else if (flags.kept) begin
+        loss_taken = 0;
+      end
+
       if (flags.data_next) begin
         rx_data = 1;
-        if (checks_on && dut_loss_allowed && (loss_epoch != current_epoch || state_losses == 0))
-          check(0, "dut sent kept=1 in its first training after a core reset");
-        dut_loss_allowed = 0;
+        kept = 1;
+
+        // a dut that read this end's kept = 0 may say kept = 1 from its first training on. A data_next sent before
+        // the dut's last core reset took hold, up to 8 cycles after the pin fell, tells nothing of the training after it.
+        if (port_cycle > dut_reset_cycle + 8) begin
+          if (checks_on && dut_loss_allowed && (loss_epoch != current_epoch || state_losses == 0)
+              && !(sent_kept_zero && kept_zero_epoch == current_epoch))
+            check(0, "dut sent kept=1 in its first training after a core reset");
+          dut_loss_allowed = 0;
+        end
       end
     endfunction
 
-    function void search(input word_t in [4]);
+    function void search(input word_t in [4], input longint port_cycle);
       byte_t slot;
       train_flags_t flags;
 
       for (int m = 0; m < 4; m++)
         rx_words[m][rx_count] = in[m];
       if (rx_count == 0) begin
-        if (marker_lanes(0) >= 32)
+        if (marker_lanes(0) >= 32) begin
           rx_count = 1;
+          rx_port_cycle = port_cycle;
+        end
         return;
       end
       rx_count++;
@@ -615,10 +745,19 @@
         else
           search_hits = 1;
         search_slot = slot;
-        if (search_hits >= 2) begin
+        if (search_hits >= 2 && (!lock_late || flags.locked)) begin
           rx_locked = 1;
+          lock_late = 0;
+          // the dut trains and takes no new flit, so the fabric flits that it took before it restarts its numbers
+          // are known, and they are lost
+          while (drop_fabric_flits && expect_q.size() != 0
+                 && (expect_q[0].epoch < current_epoch || expect_q[0].id <= fabric_taken_id)) begin
+            void'(expect_q.pop_front());
+            flits_lost++;
+          end
+          drop_fabric_flits = 0;
           rx_slot = slot + 1;
-          take_training(flags);
+          take_training(flags, rx_port_cycle);
         end
       end else begin
         search_hits = 0;
@@ -674,7 +813,7 @@
             enter_train("dut unlocked while this end sends data");
             return;
           end
-          take_training(flags);
+          take_training(flags, rx_port_cycle);
         end else begin
           for (int m = 0; m < 4; m++)
             bad_run[m]++;
@@ -683,8 +822,9 @@
         return;
       end
 
+      // the stream that the dut cut with a core reset and the zeros after it end the old training
       if (!rx_data) begin
-        if (checks_on)
+        if (checks_on && (rx_port_cycle < dut_reset_cycle - 3 || rx_port_cycle > dut_reset_cycle + 32))
           check(0, "dut sent a data codeword before data_next");
         enter_train("data before data_next");
         return;
@@ -773,6 +913,10 @@
         rx_hold_headers++;
 
       if (h.kind == KIND_DATA) begin
+        if (watch_seq_on && fresh && h.seq == watch_seq) begin
+          watch_seq_on = 0;
+          watch_seq_at = rx_port_cycle;
+        end
         measure_replay(h.seq, rx_port_cycle, fresh);
         if (seq_ahead(h.seq, link.expected) && byte_t'(h.seq - link.expected) >= WINDOW)
           check(0, $sformatf("dut sent seq %0d with %0d acknowledged, beyond its window of 64", h.seq,
@@ -808,7 +952,7 @@
 
     function void rx_cycle(input word_t in [4], input longint port_cycle);
       if (!rx_locked) begin
-        search(in);
+        search(in, port_cycle);
         return;
       end
       for (int m = 0; m < 4; m++)
@@ -826,7 +970,18 @@
     // one core cycle: receive what the channel gives, then send
     function void step(longint now, input word_t in [4], input longint port_cycle, output word_t out [4]);
       cycle = now;
-      rx_cycle(in, port_cycle);
+      if (quiet_left != 0) begin
+        quiet_left--;
+        for (int m = 0; m < 4; m++)
+          out[m] = 0;
+        return;
+      end
+
+      // reset hold-off: training with locked = 0 goes out, and nothing received is kept
+      if (hold_left != 0)
+        hold_left--;
+      else
+        rx_cycle(in, port_cycle);
       link.tick(state == LS_DATA);
       if (sink_credit())
         link.rx_credit();
diff -ruN a/tb/lulua_tb.sv b/tb/lulua_tb.sv
--- a/tb/lulua_tb.sv
+++ b/tb/lulua_tb.sv
@@ -196,6 +196,7 @@
   int sink_delay = 4;
   bit sink_stall = 0;
   bit sink_first_only = 0;
+  bit sink_no_return = 0;
   int sink_topup = 0;
   int rx_beat = 0;
   flit rx_expected;
@@ -484,7 +485,8 @@
           repeat (sink_topup)
             credit_return.push_back(cycle);
         end
-        credit_return.push_back(cycle + sink_delay - 1);
+        if (!sink_no_return)
+          credit_return.push_back(cycle + sink_delay - 1);
       end
     end else if (rx_beat != 0) begin
       check(0, $sformatf("fab_rx flit broken after beat %0d", rx_beat - 1));
@@ -692,6 +694,7 @@
       core_reset_at = cycle;
       partner.current_epoch++;
       partner.dut_loss_allowed = 1;
+      partner.dut_reset_cycle = cycle;
       expected_replay = 32'h0200_0008;
       expected_lock = 32'h0000_0004;
       base_corrected = partner.predicted_corrected;
@@ -2723,6 +2726,7 @@
 
   `include "lulua_tb_directed.svh"
   `include "lulua_tb_training.svh"
+  `include "lulua_tb_repairs.svh"
 
   int unsigned watchdog_cycles = 0;
 
@@ -2773,7 +2777,9 @@
       end
     join_none
 
-    watchdog_cycles = test_name == "workload" ? 20000 : test_name == "counters" ? 60000 : 40000;
+    // every core reset in the repairs cases costs a hold-off of REPLAY.timer cycles
+    watchdog_cycles = test_name == "workload" ? 20000 : test_name == "counters" ? 60000
+                      : test_name == "repairs" ? 180000 : 40000;
     fork
       begin
         wait (cycle >= watchdog_cycles);
@@ -2803,6 +2809,10 @@
         counters_start = 1;
         wait (counters_done);
       end
+      "repairs": begin
+        repairs_start = 1;
+        wait (repairs_done);
+      end
       default: check(0, {"unknown test ", test_name});
     endcase
     finish_run();
diff -ruN a/tb/lulua_tb_repairs.svh b/tb/lulua_tb_repairs.svh
--- a/tb/lulua_tb_repairs.svh
+++ b/tb/lulua_tb_repairs.svh
@@ -0,0 +1,671 @@
+  // repairs test, each case from its own reset
+
+  string repair_case = "";
+  bit repairs_start = 0;
+  bit repairs_done = 0;
+
+  // flits that the dut has taken into its replay buffer, from the credits it returned since its core reset
+  int unsigned tx_credit_pulses = 0;
+  int unsigned epoch_first_id = 1;
+
+  always @(posedge core_clk)
+    if (core_rst_n !== 1'b1) begin
+      tx_credit_pulses = 0;
+      epoch_first_id = driver_next_id;
+      partner.fabric_taken_id = epoch_first_id - 1;
+      partner.dut_first_delivery = -1;
+    end else begin
+      if (fab_tx_credit === 1'b1)
+        tx_credit_pulses++;
+      if (tx_credit_pulses > 2)
+        partner.fabric_taken_id = epoch_first_id + tx_credit_pulses - 3;
+      if (fab_rx_valid === 1'b1 && fab_rx_first === 1'b1 && partner.dut_first_delivery < 0)
+        partner.dut_first_delivery = cycle;
+    end
+
+  // with no case given every case runs; "3" runs 3a to 3e
+  function automatic bit case_on(string name);
+    if (repair_case == "")
+      return 1;
+    return repair_case == name || (repair_case.len() == 1 && name.len() > 1 && name.substr(0, 0) == repair_case);
+  endfunction
+
+  // a core reset of both ends at once, or the power-on for the first case
+  task automatic both_reset(input string what, input bit wait_up = 1);
+    if (!started) begin
+      power_on();
+      return;
+    end
+    driver_hold = 1;
+    reset_all = 1;
+    reset_phase = 0;
+    release_first_credit_only = 0;
+    core_reset_request = 1;
+    while (core_reset_request)
+      @(posedge core_clk);
+    partner.core_reset(20 + rng.below(8));
+    driver_hold = 0;
+    while (reset_release != 0)
+      @(posedge core_clk);
+    expected_replay = 32'h0200_0008;
+    expected_lock = 32'h0000_0004;
+    partner.link.replay_timer = 512;
+    partner.link.replay_limit = 8;
+    if (wait_up)
+      wait_link_up(what);
+  endtask
+
+  task automatic read_status_counters(output bit [31:0] retrains, output bit [31:0] losses, output bit [31:0] status);
+    reg_read(REG_CNT_RETRAIN, retrains);
+    reg_read(REG_CNT_STATE_LOSS, losses);
+    reg_read(REG_STATUS, status);
+  endtask
+
+  // payload that looks like the training marker
+  task automatic repair_marker_payload(input string what);
+    bit [31:0] retrains, naks;
+    int unsigned falls, naks_seen, ids [4], delivered;
+    int waited;
+    longint start;
+    both_reset(what);
+    wait_cycles(200);
+    reg_read(REG_CNT_RETRAIN, retrains);
+    reg_read(REG_CNT_NAK, naks);
+    falls = link_falls;
+    naks_seen = partner.rx_naks;
+
+    // modules 1, 2 and 3 alone, then all three in one flit
+    for (int i = 0; i < 4; i++) begin
+      partner.marker_modules = i < 3 ? 4'(2 << i) : 4'b1110;
+      waited = 0;
+      while (partner.marker_modules != 0 && waited < 200) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      check(partner.marker_modules == 0, $sformatf("%s: far end sent no flit", what));
+      ids[i] = partner.next_id - 1;
+      wait_cycles(12);
+    end
+    waited = 0;
+    while (rx_last_id < ids[3] && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    check(rx_last_id >= ids[3], $sformatf("%s: flits %0d %0d %0d %0d with the marker in modules 1, 2, 3 and 1 to 3 not all delivered, last delivered %0d",
+                                          what, ids[0], ids[1], ids[2], ids[3], rx_last_id));
+    delivered = sink_flits;
+    wait_cycles(300);
+    check(sink_flits > delivered + 60, $sformatf("%s: %0d far-end flits delivered in 300 cycles after the marker flits", what,
+                                                 sink_flits - delivered));
+    check(link_falls == falls, $sformatf("%s: link dropped", what));
+    check(partner.rx_naks == naks_seen, $sformatf("%s: dut sent %0d NAKs", what, partner.rx_naks - naks_seen));
+    reg_expect(REG_CNT_RETRAIN, retrains, {what, ": CNT_RETRAIN"});
+    reg_expect(REG_CNT_NAK, naks, {what, ": CNT_NAK"});
+
+    // a true training codeword in the data phase retrains at once, with LOCK.loss_limit too high to lose lock first
+    expected_lock = 32'hF;
+    reg_write(REG_LOCK, expected_lock);
+    falls = link_falls;
+    partner.enter_train("training codeword in the data phase");
+    start = cycle;
+    wait_link_down(what, 200);
+    check(cycle - start <= 100, $sformatf("%s: link dropped %0d cycles after the far end began training", what, cycle - start));
+    wait_link_up(what);
+    reg_expect(REG_CNT_RETRAIN, retrains + 1, {what, ": CNT_RETRAIN after a training codeword in the data phase"});
+    expected_lock = 32'h4;
+    reg_write(REG_LOCK, expected_lock);
+    drain(what, 600);
+  endtask
+
+  // far-end core reset while the link trains after CTRL.retrain
+  task automatic reset_in_search(input string what, input int offset, input int quiet, input int timeout,
+                                 input bit spoil_module_1);
+    bit [31:0] retrains, losses, status, losses_after;
+    int waited;
+    int unsigned own_losses;
+    read_status_counters(retrains, losses, status);
+    own_losses = partner.state_losses;
+    if (spoil_module_1)
+      marker_fault[1] = 16'hFFFF;
+    reg_write(REG_CTRL, 32'h2);
+    while (cycle < write_taken_at + offset)
+      @(posedge core_clk);
+    partner.core_reset(quiet);
+    marker_fault[1] = 0;
+    waited = 0;
+    while (!link_ready() && waited < timeout) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    check(link_ready(), $sformatf("%s: link not up %0d cycles after the far end's reset", what, timeout));
+    if (link_ready())
+      note($sformatf("%s: link up %0d cycles after the far end's reset", what, waited));
+    wait_cycles(60);
+    reg_read(REG_CNT_STATE_LOSS, losses_after);
+    check(losses_after == losses + 1, $sformatf("%s: CNT_STATE_LOSS went from %0d to %0d, one loss expected", what, losses,
+                                                losses_after));
+    reg_read(REG_STATUS, status);
+    check(status[10] == 1 && status[3] == 1, $sformatf("%s: STATUS %h, partner lost its state expected", what, status));
+    check(partner.state_losses == own_losses, $sformatf("%s: far end took a loss of the dut's state", what));
+  endtask
+
+  task automatic repair_reset_stuck(input string what);
+    int offsets [4] = '{14, 21, 27, 34};
+    both_reset(what);
+    wait_cycles(100);
+    for (int i = 0; i < 4; i++) begin
+      reset_in_search($sformatf("%s, reset %0d cycles after the retrain", what, offsets[i]), offsets[i], 24 + 2 * i, 1500,
+                      0);
+      drain($sformatf("%s, offset %0d", what, offsets[i]), 600);
+    end
+
+    // module 1 misses the far end's last training codewords before its reset, so modules 0, 2 and 3 can lock on
+    // the old stream and module 1 on the new one
+    for (int i = 0; i < 6; i++) begin
+      reset_in_search($sformatf("%s, module 1 spoilt, reset %0d cycles after the retrain", what, 36 + 4 * i), 36 + 4 * i,
+                      24 + i, 1500, 1);
+      drain($sformatf("%s, module 1 spoilt, offset %0d", what, 36 + 4 * i), 600);
+    end
+  endtask
+
+  // one flipped kept bit in one far-end training codeword
+  task automatic repair_kept_flip(input string what);
+    bit [31:0] retrains, losses, status;
+    int unsigned own_losses;
+    both_reset(what);
+    wait_cycles(100);
+    for (int k = 5; k <= 14; k++) begin
+      read_status_counters(retrains, losses, status);
+      own_losses = partner.state_losses;
+      partner.flipped = 0;
+      partner.flip_kept_at = k;
+      reg_write(REG_CTRL, 32'h2);
+      wait_link_down($sformatf("%s, codeword %0d", what, k));
+      wait_link_up($sformatf("%s, codeword %0d", what, k));
+      check(partner.flipped, $sformatf("%s: codeword %0d never sent", what, k));
+      wait_cycles(100);
+      reg_expect(REG_CNT_STATE_LOSS, losses, $sformatf("%s, kept flipped in codeword %0d: CNT_STATE_LOSS", what, k));
+      reg_read(REG_STATUS, status);
+      check(status[10] == 0, $sformatf("%s, kept flipped in codeword %0d: STATUS %h", what, k, status));
+      check(partner.state_losses == own_losses, $sformatf("%s, codeword %0d: far end took a loss", what, k));
+    end
+    drain(what, 600);
+  endtask
+
+  task automatic repair_reset_loss(input string what);
+    int offsets [11] = '{0, 8, 16, 24, 32, 40, 48, 52, 56, 58, 60};
+    int quiet [11] = '{24, 36, 48, 33, 45, 24, 36, 42, 27, 30, 39};
+    both_reset(what);
+    wait_cycles(100);
+    for (int i = 0; i < 11; i++) begin
+      reset_in_search($sformatf("%s, reset %0d cycles after the retrain, %0d quiet", what, offsets[i], quiet[i]), offsets[i],
+                      quiet[i], 1500, 0);
+      drain($sformatf("%s, offset %0d", what, offsets[i]), 600);
+    end
+  endtask
+
+  // the bridge aligned with kept = 0, the far end locks late and starts its data phase at once, and
+  // the bridge retrains right after
+  task automatic repair_receive_only(input string what);
+    longint at;
+    int waited;
+    if (!started)
+      power_on();
+    for (int i = 0; i < 10; i++) begin
+      both_reset(what, 0);
+      partner.kept_checks = 1;
+      waited = 0;
+      while (partner.state != LS_DATA && waited < 2000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      check(partner.state == LS_DATA, $sformatf("%s: far end never sent data_next", what));
+      at = cycle;
+      wait_cycles(4 * i);
+      reg_write(REG_CTRL, 32'h2);
+      note($sformatf("%s: retrain taken %0d cycles after the far end's data_next", what, write_taken_at - at));
+      wait_link_up(what);
+      wait_cycles(100);
+      reg_expect(REG_CNT_RETRAIN, 32'h1, $sformatf("%s, retrain %0d cycles after data_next: CNT_RETRAIN", what,
+                                                   write_taken_at - at));
+      drain($sformatf("%s, retrain %0d cycles after data_next", what, write_taken_at - at), 600);
+      partner.kept_checks = 0;
+    end
+  endtask
+
+  // cycles from a NAK that the far end sends to the replayed flit, at the current alignment
+  task automatic measure_round_trip(input string what, output int round_trip);
+    partner.naks.delete();
+    arm_rx(FAULT_UNCORRECTABLE, 2, 1);
+    wait_rx_fault_closed(what);
+    round_trip = 0;
+    if (partner.naks.size() != 0 && partner.naks[0].have_slice)
+      round_trip = int'(partner.naks[0].t_slice - partner.naks[0].sent_cycle);
+    check(round_trip > 0, $sformatf("%s: round trip not measured", what));
+    if (round_trip <= 0)
+      round_trip = 60;
+    note($sformatf("%s: round trip %0d cycles", what, round_trip));
+  endtask
+
+  // the cycle in which the far end builds its first data flit, new or replayed, after its data_next
+  task automatic wait_first_data_flit(input string what, output longint at);
+    int waited;
+    int unsigned flits;
+    waited = 0;
+    while (partner.state != LS_DATA && waited < 3000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    flits = partner.tx_data_flits + partner.tx_replayed_flits;
+    while (partner.tx_data_flits + partner.tx_replayed_flits == flits && waited < 3000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    check(waited < 3000, $sformatf("%s: far end sent no data flit", what));
+    at = cycle;
+  endtask
+
+  // a core reset of the dut alone at the given cycle, with the fabric held so that no flit is cut
+  task automatic dut_reset_at(input string what, input longint at);
+    driver_hold = 1;
+    reset_all = 0;
+    release_first_credit_only = 0;
+    core_reset_cycle = at > cycle ? at : cycle + 1;
+    while (core_reset_cycle != -1 && cycle < at + 8)
+      @(posedge core_clk);
+    check(core_reset_cycle == -1, $sformatf("%s: core reset not granted", what));
+    core_reset_cycle = -1;
+    driver_hold = 0;
+    while (reset_release != 0)
+      @(posedge core_clk);
+  endtask
+
+  // a dut core reset right after the far end's first data flit of a data phase, which the far end sent on
+  // evidence from before the reset
+  task automatic repair_dut_reset_data(input string what);
+    int round_trip, waited;
+    longint first_flit;
+    int unsigned own_losses;
+    bit [31:0] losses, status;
+    string point;
+    both_reset(what);
+    wait_cycles(100);
+    measure_round_trip(what, round_trip);
+    for (int offset = 0; offset <= 2 * round_trip; offset += 4) begin
+      point = $sformatf("%s, offset %0d", what, offset);
+      reg_write(REG_CTRL, 32'h2);
+      wait_first_data_flit(point, first_flit);
+      own_losses = partner.state_losses;
+      dut_reset_at(point, first_flit + offset);
+      note($sformatf("%s: core reset %0d cycles after the far end's first data flit", point, core_reset_at - first_flit));
+      waited = 0;
+      while (!link_ready() && waited < 3000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      check(link_ready(), $sformatf("%s: link not up 3000 cycles after the dut's reset", point));
+      wait_cycles(60);
+      reg_read(REG_CNT_STATE_LOSS, losses);
+      check(losses == 0, $sformatf("%s: CNT_STATE_LOSS %0d after the dut's own reset, 0 expected", point, losses));
+      reg_read(REG_STATUS, status);
+      check(status[10] == 0 && status[3] == 1, $sformatf("%s: STATUS %h, the far end kept its state", point, status));
+      check(partner.state_losses == own_losses + 1, $sformatf("%s: far end took %0d losses of the dut's state, one expected",
+                                                              point, partner.state_losses - own_losses));
+      drain(point, 600);
+    end
+
+    // the dut resets right after its first locked = 1, so that the far end's data_next answers a codeword from before
+    // the reset; a long channel keeps that data_next on the way until the dut's first search could read it
+    draw_channel(40, 40, '{0, 1, 2, 3}, 3);
+    retrain_channel({what, ", long channel"});
+    for (int offset = 0; offset <= round_trip / 2 + 32; offset += 4) begin
+      point = $sformatf("%s, offset %0d after the dut's locked", what, offset);
+      reg_write(REG_CTRL, 32'h2);
+      wait_dut_locked(write_taken_at, 3000, first_flit);
+      check(first_flit >= 0, $sformatf("%s: dut sent no training codeword with locked = 1", point));
+      own_losses = partner.state_losses;
+      dut_reset_at(point, first_flit + offset);
+      waited = 0;
+      while (!link_ready() && waited < 3000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      check(link_ready(), $sformatf("%s: link not up 3000 cycles after the dut's reset", point));
+      wait_cycles(60);
+      reg_read(REG_CNT_STATE_LOSS, losses);
+      check(losses == 0, $sformatf("%s: CNT_STATE_LOSS %0d after the dut's own reset, 0 expected", point, losses));
+      reg_read(REG_STATUS, status);
+      check(status[10] == 0 && status[3] == 1, $sformatf("%s: STATUS %h, the far end kept its state", point, status));
+      check(partner.state_losses == own_losses + 1, $sformatf("%s: far end took %0d losses of the dut's state, one expected",
+                                                              point, partner.state_losses - own_losses));
+      drain(point, 600);
+    end
+    draw_channel(8, 6, '{0, 1, 2, 3}, 3);
+    retrain_channel({what, ", short channel"});
+  endtask
+
+  // two far-end core resets close together: the second within a round trip of the first release, or within a
+  // round trip of the far end's first data flit after the first, and then with the kept bit of lane 0 flipped in
+  // the far end's first training codeword with locked = 1 after the second
+  task automatic repair_double_reset(input string what);
+    int round_trip, waited, quiet;
+    longint first_flit;
+    int unsigned own_losses;
+    bit [31:0] losses, losses_after, status;
+    string point;
+    both_reset(what);
+    wait_cycles(100);
+    measure_round_trip(what, round_trip);
+    for (int pass = 0; pass < 3; pass++)
+      for (int offset = pass == 0 ? 4 : 0; offset <= round_trip; offset += pass == 1 ? 4 : 8) begin
+        point = $sformatf("%s, %s, offset %0d", what, pass == 0 ? "second reset in the hold-off" :
+                          pass == 1 ? "second reset after the first data flit" : "kept flipped after the second reset",
+                          offset);
+        reg_read(REG_CNT_STATE_LOSS, losses);
+        own_losses = partner.state_losses;
+        quiet = 24 + rng.below(8);
+        partner.core_reset(quiet);
+        if (pass == 0) begin
+          wait_cycles(quiet + offset);
+        end else begin
+          wait_first_data_flit(point, first_flit);
+          while (cycle < first_flit + offset)
+            @(posedge core_clk);
+        end
+        partner.core_reset(24 + rng.below(8));
+        partner.flipped = 0;
+        partner.flip_first_locked = pass == 2;
+        waited = 0;
+        while (!link_ready() && waited < 3000) begin
+          @(posedge core_clk);
+          waited++;
+        end
+        check(link_ready(), $sformatf("%s: link not up 3000 cycles after the far end's second reset", point));
+        wait_cycles(60);
+        reg_read(REG_CNT_STATE_LOSS, losses_after);
+        check(partner.flipped == (pass == 2), $sformatf("%s: kept flipped %0d", point, partner.flipped));
+        check(losses_after == losses + (pass == 0 ? 1 : 2),
+              $sformatf("%s: CNT_STATE_LOSS went from %0d to %0d, %0d expected", point, losses, losses_after,
+                        losses + (pass == 0 ? 1 : 2)));
+        reg_read(REG_STATUS, status);
+        check(status[10] == 1 && status[3] == 1, $sformatf("%s: STATUS %h, partner lost its state expected", point, status));
+        check(partner.state_losses == own_losses, $sformatf("%s: far end took a loss of the dut's state", point));
+        drain(point, 600);
+      end
+  endtask
+
+  // an acknowledgement that frees a full window is used by the choice of its own cycle
+  task automatic repair_window_ack(input string what);
+    int nak_value, ack_value, waited;
+    both_reset(what);
+    set_replay(4000, 8);
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass != 0) begin
+        pending_p2d_latency = p2d_latency + 1;
+        pending_d2p_latency = d2p_latency + 1;
+        for (int m = 0; m < 4; m++) begin
+          pending_module_skew[m] = p2d_module_skew[m];
+          for (int l = 0; l < 16; l++)
+            pending_lane_skew[m][l] = p2d_lane_skew[m][l];
+        end
+        retrain_channel($sformatf("%s, latency %0d", what, pending_p2d_latency));
+      end
+      wait_cycles(200);
+
+      // nak to replay at this alignment
+      partner.naks.delete();
+      arm_rx(FAULT_UNCORRECTABLE, 2, 1);
+      wait_rx_fault_closed(what);
+      nak_value = -1;
+      if (partner.naks.size() == 1 && partner.naks[0].have_hdr && partner.naks[0].have_slice)
+        nak_value = int'((partner.naks[0].t_slice - L_TX) - (partner.naks[0].t_hdr - L_FAB));
+      check(nak_value >= 0, $sformatf("%s: NAK not measured", what));
+      wait_cycles(100);
+
+      // a round trip beyond the window: the acknowledgement stays put and the dut sends idle flits
+      partner.ack_frozen = partner.link.expected;
+      partner.ack_freeze = 1;
+      wait_cycles(4 * 64 + 120);
+      check(partner.rx_highest == byte_t'(partner.ack_frozen + 63) && tx_beat == 0 && fab_credits == 0,
+            $sformatf("%s: window not full, highest seq %0d, acknowledged %0d", what, partner.rx_highest,
+                      partner.ack_frozen));
+
+      // one flit acknowledged in the header of a delivered data flit
+      watch_at = 0;
+      partner.watch_seq = partner.ack_frozen + 64;
+      partner.watch_seq_at = -1;
+      partner.watch_seq_on = 1;
+      partner.ack_frozen++;
+      partner.ack_mark = 1;
+      waited = 0;
+      while (partner.ack_mark && waited < 40) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      watch_id = partner.ack_flit_id;
+      waited = 0;
+      while ((watch_at == 0 || partner.watch_seq_at < 0) && waited < 200) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      check(watch_at != 0 && partner.watch_seq_at >= 0, $sformatf("%s: acknowledgement or new flit not seen", what));
+      ack_value = int'((partner.watch_seq_at - L_TX) - (watch_at - L_FAB));
+      note($sformatf("%s: NAK to replay %0d cycles, acknowledgement to new flit %0d cycles", what, nak_value, ack_value));
+      check(ack_value == nak_value && ack_value <= NAK_BOUND,
+            $sformatf("%s: new flit %0d cycles after the acknowledgement that freed the window, a replay after a NAK takes %0d",
+                      what, ack_value, nak_value));
+      partner.ack_freeze = 0;
+      watch_id = 0;
+      wait_cycles(100);
+    end
+    set_replay(512, 8);
+    drain(what, 600);
+  endtask
+
+  // receive credit beyond 255
+  task automatic repair_credit(input string what);
+    int pulses [3] = '{256, 257, 300};
+    int waited;
+    int unsigned delivered, last;
+    for (int i = 0; i < 3; i++) begin
+      sink_capacity = pulses[i];
+      sink_no_return = 1;
+      partner.source_enable = 0;
+      both_reset($sformatf("%s, %0d pulses", what, pulses[i]), 0);
+      while (cycle < live_from + pulses[i] + 4)
+        @(posedge core_clk);
+      wait_link_up(what);
+      check(sink_held == pulses[i], $sformatf("%s: fabric gave %0d pulses, %0d intended", what, sink_held, pulses[i]));
+      partner.source_enable = 1;
+      waited = 0;
+      last = sink_flits;
+      while (waited < 400) begin
+        @(posedge core_clk);
+        waited = sink_flits == last ? waited + 1 : 0;
+        last = sink_flits;
+      end
+      delivered = sink_flits - release_flits;
+      check(delivered == pulses[i], $sformatf("%s: %0d flits delivered on %0d credit pulses", what, delivered, pulses[i]));
+      sink_no_return = 0;
+      sink_capacity = 2;
+      credit_return.push_back(cycle);
+      credit_return.push_back(cycle);
+      drain($sformatf("%s, %0d pulses", what, pulses[i]), 600);
+    end
+  endtask
+
+  // an axi reset that cuts a write; the master drops its valids with the reset pin, or keeps them up to
+  // the first axi edge in reset
+  bit cut_handshake = 0;
+  bit cut_bvalid = 0;
+
+  task automatic cut_write(input bit [11:0] addr, input bit [31:0] data, input int delay, input bit keep_valids);
+    int waited;
+    bit offered;
+    cut_handshake = 0;
+    cut_bvalid = 0;
+    while (ax_busy || ax_req)
+      @(posedge core_clk);
+    ax_req_write = 1;
+    ax_req_read = 0;
+    ax_req_addr = addr;
+    ax_req_data = data;
+    ax_req_strb = 4'hF;
+    ax_req_raddr = 0;
+    ax_done = 0;
+    ax_dropped = 0;
+    ax_req = 1;
+
+    // the offer edge is the first axi edge with both valids high
+    offered = 0;
+    waited = 0;
+    while (!offered && waited < 100) begin
+      @(posedge core_clk);
+      waited++;
+      if (axi_clk_phase === 1'b1 && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1) begin
+        offered = 1;
+        if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
+          cut_handshake = 1;
+      end
+    end
+    check(offered, "write never offered");
+    repeat (delay) begin
+      @(posedge core_clk);
+      if (axi_clk_phase === 1'b1 && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
+        cut_handshake = 1;
+      if (s_axi_bvalid === 1'b1)
+        cut_bvalid = 1;
+    end
+    axi_rst_n_next = 0;
+    if (keep_valids && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1) begin
+      force s_axi_awvalid = 1'b1;
+      force s_axi_wvalid = 1'b1;
+      do begin
+        @(posedge core_clk);
+        if (axi_clk_phase === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
+          cut_handshake = 1;
+      end while (axi_clk_phase !== 1'b1);
+      release s_axi_awvalid;
+      release s_axi_wvalid;
+    end
+    for (int i = 0; i < 17; i++) begin
+      @(posedge core_clk);
+      if (s_axi_bvalid === 1'b1)
+        cut_bvalid = 1;
+    end
+    axi_rst_n_next = 1;
+    while (ax_req || ax_busy)
+      @(posedge core_clk);
+    for (int i = 0; i < 16; i++) begin
+      @(posedge core_clk);
+      if (s_axi_bvalid === 1'b1)
+        cut_bvalid = 1;
+    end
+  endtask
+
+  task automatic repair_axi_write(input string what);
+    bit [31:0] value, old_value, new_value;
+    both_reset(what);
+    wait_cycles(50);
+    for (int delay = 0; delay < 4; delay++) begin
+      reg_read(REG_LOCK, old_value);
+      new_value = old_value == 32'h6 ? 32'h5 : 32'h6;
+      cut_write(REG_LOCK, new_value, delay, 0);
+      reg_read(REG_LOCK, value);
+      note($sformatf("%s: axi reset %0d cycles after the offer edge, handshake %0d, LOCK %h", what, delay, cut_handshake,
+                     value));
+      if (!cut_handshake)
+        check(value == old_value && !cut_bvalid,
+              $sformatf("%s: write of LOCK cut %0d cycles after the offer edge without a handshake: LOCK %h, was %h, bvalid %0d",
+                        what, delay, value, old_value, cut_bvalid));
+      else
+        check(value == old_value || value == new_value, $sformatf("%s: LOCK %h", what, value));
+      expected_lock = value;
+    end
+    expected_lock = 32'h4;
+    reg_write(REG_LOCK, expected_lock);
+    drain(what, 600);
+  endtask
+
+  task automatic repair_axi_retrain(input string what);
+    bit [31:0] retrains_before, retrains_after;
+    int unsigned falls;
+    both_reset(what);
+    wait_cycles(50);
+    for (int pass = 0; pass < 6; pass++) begin
+      reg_read(REG_CNT_RETRAIN, retrains_before);
+      falls = link_falls;
+      cut_write(REG_CTRL, pass < 4 ? 32'h2 : 32'hA, pass % 2, pass >= 2);
+      wait_cycles(100);
+      wait_link_up(what);
+      reg_read(REG_CNT_RETRAIN, retrains_after);
+      note($sformatf("%s: pass %0d, handshake %0d, CNT_RETRAIN %0d to %0d, link fell %0d times", what, pass,
+                     cut_handshake, retrains_before, retrains_after, link_falls - falls));
+      if (!cut_handshake)
+        check(retrains_after == retrains_before && link_falls == falls,
+              $sformatf("%s: write of CTRL without a handshake acted: CNT_RETRAIN %0d to %0d, link fell %0d times",
+                        what, retrains_before, retrains_after, link_falls - falls));
+      else
+        check(retrains_after - (pass < 4 ? retrains_before : 0) <= 1 && link_falls - falls <= 1,
+              $sformatf("%s: one write of CTRL, CNT_RETRAIN %0d to %0d, link fell %0d times", what, retrains_before, retrains_after,
+                        link_falls - falls));
+    end
+    drain(what, 600);
+  endtask
+
+  // lanes 8 to 15 of every module behind lanes 0 to 7 by 1 to 7 words, so that the two halves
+  // of a module lie in different words of a codeword when its slot flywheel is loaded
+  task automatic repair_lane_split(input string what);
+    int offsets [6] = '{1, 2, 3, 5, 6, 7};
+    int start;
+    both_reset(what);
+    foreach (offsets[i]) begin
+      draw_channel(8, 6, '{0, 0, 0, 0}, 0);
+      for (int m = 0; m < 4; m++)
+        for (int l = 8; l < 16; l++)
+          pending_lane_skew[m][l] += offsets[i];
+      note($sformatf("%s: lanes 8 to 15 %0d words late", what, offsets[i]));
+      start = cycle;
+      retrain_channel($sformatf("%s, %0d words", what, offsets[i]));
+      // a clean channel needs one search: the link is up some 160 cycles after the retrain
+      check(cycle - start <= 250, $sformatf("%s, %0d words: link up %0d cycles after the retrain, at most 250", what,
+                                            offsets[i], cycle - start));
+      wait_cycles(200);
+    end
+    drain(what, 600);
+  endtask
+
+  task automatic test_repairs();
+    void'($value$plusargs("case=%s", repair_case));
+    if (case_on("1"))
+      repair_marker_payload("case 1, marker-like payload");
+    if (case_on("2"))
+      repair_reset_stuck("case 2, far-end reset in the search");
+    if (case_on("3a"))
+      repair_kept_flip("case 3a, flipped kept bit");
+    if (case_on("3b"))
+      repair_reset_loss("case 3b, far-end reset and loss of state");
+    if (case_on("3c"))
+      repair_receive_only("case 3c, receive-only data phase");
+    if (case_on("3d"))
+      repair_dut_reset_data("case 3d, dut reset after the far end's first data flit");
+    if (case_on("3e"))
+      repair_double_reset("case 3e, two far-end resets");
+    if (case_on("4"))
+      repair_window_ack("case 4, acknowledgement into a full window");
+    if (case_on("5"))
+      repair_credit("case 5, receive credit");
+    if (case_on("6a"))
+      repair_axi_write("case 6a, axi reset against a write");
+    if (case_on("6b"))
+      repair_axi_retrain("case 6b, axi reset against a retrain");
+    if (case_on("7"))
+      repair_lane_split("case 7, lanes split across a codeword");
+    check(started, {"no case ", repair_case});
+  endtask
+
+  initial begin
+    wait (repairs_start);
+    test_repairs();
+    repairs_done = 1;
+  end
