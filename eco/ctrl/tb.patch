--- a/tb/lulua_tb.sv
+++ b/tb/lulua_tb.sv
@@ -2274,6 +2274,453 @@
     note($sformatf("%0d data flits checked against the acknowledgements", partner.acks_passed));
   endtask
 
+  // counters held and cleared from CTRL
+
+  localparam bit [31:0] CTRL_RETRAIN = 32'h2;
+  localparam bit [31:0] CTRL_HOLD = 32'h4;
+  localparam bit [31:0] CTRL_CLEAR = 32'h8;
+  localparam string COUNTER_NAMES [COUNTERS] = '{"CNT_CORRECTED", "CNT_UNCORRECTABLE", "CNT_CRC", "CNT_NAK",
+                                                 "CNT_REWIND", "CNT_RETRAIN", "CNT_STATE_LOSS",
+                                                 "CNT_BYTES_CORRECTED"};
+
+  typedef bit [31:0] counter_set_t [COUNTERS];
+
+  task automatic read_counter_set(output counter_set_t values);
+    for (int i = 0; i < COUNTERS; i++)
+      reg_read(REG_CNT_CORRECTED + 12'(4 * i), values[i]);
+  endtask
+
+  // every counter against the given values; a counter in skip is read but not compared
+  task automatic expect_counter_set(input string what, input counter_set_t expected, input bit [COUNTERS-1:0] skip = 0);
+    counter_set_t values;
+    read_counter_set(values);
+    for (int i = 0; i < COUNTERS; i++)
+      if (!skip[i])
+        check(values[i] == expected[i], $sformatf("%s: %s %0d, expected %0d", what, COUNTER_NAMES[i], values[i],
+                                                  expected[i]));
+  endtask
+
+  // the model's bases for counting on from the given values, so that the events of held cycles are left out
+  function automatic void count_on_from(input counter_set_t values);
+    base_corrected = partner.predicted_corrected - values[0];
+    base_uncorrectable = partner.predicted_uncorrectable - values[1];
+    base_crc = partner.predicted_crc - values[2];
+    base_naks = partner.rx_naks - values[3];
+    base_bytes = partner.predicted_bytes - values[7];
+  endfunction
+
+  task automatic ctrl_write(input bit [31:0] value, input bit [3:0] strobes = 4'hF);
+    reg_write(REG_CTRL, value, strobes);
+  endtask
+
+  // a corrected codeword with two bad bytes in each module of the mask, all in one flit
+  task automatic corrected_flit(input string what, input bit [3:0] modules);
+    for (int m = 0; m < 4; m++)
+      if (modules[m])
+        arm_tx(FAULT_BYTES, m, 0, 0, 6 + 11 * m, 71 + 13 * m);
+    wait_tx_fault_closed(what);
+    wait_cycles(20);
+  endtask
+
+  // a flit spoilt on its way to the bridge, which the bridge NAKs and takes again from the replay
+  task automatic spoilt_flit(input string what, input fault_e kind, input bit [3:0] modules);
+    for (int m = 0; m < 4; m++)
+      if (modules[m])
+        arm_tx(kind, m, m);
+    wait_tx_fault_closed(what);
+    wait_cycles(40);
+  endtask
+
+  // a flit of the bridge spoilt on its way to the far end, so that the bridge rewinds
+  task automatic rewound_flit(input string what, input int module_index);
+    arm_rx(FAULT_UNCORRECTABLE, module_index, 1);
+    wait_rx_fault_closed(what);
+    wait_cycles(40);
+  endtask
+
+  // events in every counter that traffic reaches
+  task automatic error_mix(input string what);
+    corrected_flit({what, ": corrected"}, 4'b0110);
+    spoilt_flit({what, ": crc"}, FAULT_CRC, 4'b1001);
+    spoilt_flit({what, ": uncorrectable"}, FAULT_UNCORRECTABLE, 4'b0100);
+    rewound_flit({what, ": rewind"}, 3);
+  endtask
+
+  task automatic software_retrain(input string what, input bit [31:0] value);
+    ctrl_write(value);
+    wait_link_down(what);
+    wait_link_up(what);
+    wait_cycles(100);
+  endtask
+
+  // one write of CTRL with retrain, hold and clear from value, made with the counters held or not
+  task automatic ctrl_combination(input bit held_before, input bit [2:0] value);
+    string what;
+    bit retrain, hold, clear;
+    counter_set_t start, expected;
+    bit [COUNTERS-1:0] skip;
+    int unsigned falls;
+    retrain = value[0];
+    hold = value[1];
+    clear = value[2];
+    what = $sformatf("CTRL 0x%h written with hold %0d", 32'(value) << 1, held_before);
+
+    ctrl_write(0);
+    corrected_flit({what, ": before"}, 4'(1 << (value % 4)));
+    read_counter_set(start);
+    check(start[0] != 0 && start[7] != 0, $sformatf("%s: nothing to clear", what));
+    if (held_before)
+      ctrl_write(CTRL_HOLD);
+
+    falls = link_falls;
+    if (retrain) begin
+      software_retrain(what, 32'(value) << 1);
+      check(link_falls == falls + 1, $sformatf("%s: link fell %0d times, once expected", what, link_falls - falls));
+    end else begin
+      ctrl_write(32'(value) << 1);
+      wait_cycles(200);
+      check(link_falls == falls, $sformatf("%s: link dropped without retrain", what));
+    end
+    reg_expect(REG_CTRL, hold ? CTRL_HOLD : 32'h0, {what, ": CTRL read back"});
+
+    // an unheld retrain counts, and may rewind at the start of the data phase
+    expected = start;
+    if (clear)
+      expected = '{default: 0};
+    skip = 0;
+    if (retrain && !hold) begin
+      expected[5]++;
+      skip[4] = 1;
+    end
+    expect_counter_set(what, expected, skip);
+    read_counter_set(expected);
+
+    // and the next event counts unless held
+    corrected_flit({what, ": after"}, 4'b0001);
+    if (!hold) begin
+      expected[0]++;
+      expected[7] += 2;
+    end
+    expect_counter_set({what, ": after an event"}, expected);
+    count_on_from(expected);
+  endtask
+
+  // edges of hold and clear: a write is swept across the cycle in which a probe flit's
+  // corrected codewords count, and each step records the write's offset from the probe's fab_rx_first and
+  // whether the probe is still in CNT_CORRECTED once the counters count again
+  localparam int SWEEPS = 6;
+  localparam bit [11:0] SWEEP_ADDRESS [SWEEPS] = '{REG_CNT_CORRECTED, REG_CTRL, REG_CTRL, REG_CTRL, REG_CTRL, REG_CTRL};
+  localparam bit [31:0] SWEEP_VALUE [SWEEPS] = '{32'hFFFF_FFFF, CTRL_CLEAR, CTRL_HOLD, 32'h0, CTRL_CLEAR,
+                                                 CTRL_CLEAR | CTRL_HOLD};
+  localparam bit SWEEP_HELD [SWEEPS] = '{0, 0, 0, 1, 1, 0};
+  localparam string SWEEP_NAMES [SWEEPS] = '{"CNT_CORRECTED clear", "clear_counters", "hold", "release",
+                                             "clear_counters from held", "clear_counters with hold"};
+
+  int sweep_kind [$];
+  longint sweep_offset [$];
+  bit sweep_kept [$];
+
+  task automatic counter_sweep(input string what, input int kind);
+    longint delay, probe_at, target, offset;
+    int unsigned mark, probe, ahead, start;
+    bit [31:0] value;
+    bit clear;
+    int waited;
+    clear = SWEEP_ADDRESS[kind] != REG_CTRL || SWEEP_VALUE[kind][3];
+    what = {what, ": ", SWEEP_NAMES[kind], " sweep"};
+    arm_tx(FAULT_LANE_WORD, 1, 0, 3);
+    wait_tx_fault_closed({what, ": calibration"});
+    check(rx_last_id == partner.tx_fault_id, $sformatf("%s: calibration flit missed", what));
+    delay = rx_last_at - partner.tx_fault_cycle;
+    for (int step = 0; step < 7; step++) begin
+      // corrected codewords in three modules twelve flits ahead of the probe, so that a lost clear shows
+      ctrl_write(SWEEP_HELD[kind] ? CTRL_HOLD : 32'h0);
+      reg_write(REG_CNT_CORRECTED, 32'h0);
+      mark = partner.predicted_corrected;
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
+      probe = partner.fault_corrected;
+      ahead = partner.predicted_corrected - mark - probe;
+      start = (clear || SWEEP_HELD[kind]) ? 0 : ahead;
+      probe_at = partner.tx_fault_cycle + delay;
+      watch_id = partner.tx_fault_id;
+      target = probe_at - 12 + 2 * step;
+      check(cycle < target, $sformatf("%s: step %0d could not be placed", what, step));
+      while (cycle < target)
+        @(posedge core_clk);
+      reg_write(SWEEP_ADDRESS[kind], SWEEP_VALUE[kind]);
+      offset = write_taken_at - probe_at;
+      wait_tx_fault_closed({what, ": probe"});
+      check(watch_at == probe_at, $sformatf("%s: probe at fab_rx %0d cycles off the calibration", what,
+                                            watch_at - probe_at));
+      wait_cycles(20);
+      ctrl_write(32'h0);
+      reg_read(REG_CNT_CORRECTED, value);
+      note($sformatf("%s: write %0d cycles from the probe's fab_rx_first leaves %0d (%0d ahead, %0d in the probe)",
+                     what, offset, value, ahead, probe));
+      check(value == start || value == start + probe,
+            $sformatf("%s: %0d at offset %0d, neither %0d nor %0d", what, value, offset, start, start + probe));
+      sweep_kind.push_back(kind);
+      sweep_offset.push_back(offset);
+      sweep_kept.push_back(value == start + probe);
+    end
+    ctrl_write(CTRL_CLEAR);
+    count_on_from('{default: 0});
+  endtask
+
+  // whether a sweep keeps the probe at an offset, from the last offset at which a counter's own clear keeps it
+  function automatic bit sweep_rule(input int kind, input longint offset, input longint kept_to);
+    case (kind)
+      0, 1: return offset <= kept_to;
+      2: return offset >= kept_to;
+      3, 4: return offset < kept_to;
+      default: return offset == kept_to;
+    endcase
+  endfunction
+
+  // both axi phases against the probe are needed to see every cycle
+  task automatic check_sweeps(input string what);
+    longint kept_to, lost_from;
+    int unsigned parity [2];
+    kept_to = -1000;
+    lost_from = 1000;
+    parity = '{0, 0};
+    for (int i = 0; i < sweep_kind.size(); i++)
+      if (sweep_kind[i] == 0) begin
+        parity[sweep_offset[i] & 1]++;
+        if (sweep_kept[i] && sweep_offset[i] > kept_to)
+          kept_to = sweep_offset[i];
+        if (!sweep_kept[i] && sweep_offset[i] < lost_from)
+          lost_from = sweep_offset[i];
+      end
+    check(parity[0] != 0 && parity[1] != 0, $sformatf("%s: writes fell on %0d even and %0d odd offsets, both needed",
+                                                      what, parity[0], parity[1]));
+    check(lost_from == kept_to + 1,
+          $sformatf("%s: a counter's clear keeps the increment up to %0d and loses it from %0d", what, kept_to,
+                    lost_from));
+    note($sformatf("%s: a counter's clear keeps the increment up to %0d cycles from fab_rx_first", what, kept_to));
+    for (int i = 0; i < sweep_kind.size(); i++)
+      if (sweep_kind[i] != 0)
+        check(sweep_kept[i] == sweep_rule(sweep_kind[i], sweep_offset[i], kept_to),
+              $sformatf("%s: %s at offset %0d %s the probe, a counter's clear keeps it up to %0d", what,
+                        SWEEP_NAMES[sweep_kind[i]], sweep_offset[i], sweep_kept[i] ? "keeps" : "loses", kept_to));
+  endtask
+
+  task automatic test_counters();
+    counter_set_t held, zero, values;
+    int unsigned falls;
+    zero = '{default: 0};
+    power_on();
+    wait_cycles(100);
+
+    // reset value and read-back; reserved bits and retrain read 0
+    reg_expect(REG_CTRL, 32'h0, "CTRL after power-on");
+    reg_expect(REG_CNT_STATE_LOSS, 32'h1, "CNT_STATE_LOSS after power-on");
+    ctrl_write(32'hFFFF_FFF5);
+    reg_expect(REG_CTRL, CTRL_HOLD, "CTRL after 0xFFFFFFF5");
+    reg_expect(REG_CNT_STATE_LOSS, 32'h1, "CNT_STATE_LOSS after a hold");
+    ctrl_write(CTRL_HOLD, 4'b0001);
+    reg_expect(REG_CTRL, CTRL_HOLD, "CTRL after hold with byte strobe 0 alone");
+    ctrl_write(32'hFFFF_FFF1);
+    reg_expect(REG_CTRL, 32'h0, "CTRL after 0xFFFFFFF1");
+    reg_expect(REG_CNT_STATE_LOSS, 32'h1, "CNT_STATE_LOSS after a release");
+
+    // every counter made nonzero, then cleared in one write
+    error_mix("before clear_counters");
+    software_retrain("retrain before clear_counters", CTRL_RETRAIN);
+    check_counters("before clear_counters", 1, -1, -1, 1, 1);
+    read_counter_set(values);
+    foreach (values[i])
+      check(values[i] != 0, $sformatf("before clear_counters: %s is 0", COUNTER_NAMES[i]));
+    falls = link_falls;
+    ctrl_write(CTRL_CLEAR);
+    reg_expect(REG_CTRL, 32'h0, "clear_counters reads 0");
+    expect_counter_set("after clear_counters", zero);
+    count_on_from(zero);
+    error_mix("after clear_counters");
+    check_counters("after clear_counters", 1, -1, 1, 0, 0);
+    check(link_falls == falls, "clear_counters dropped the link");
+
+    // held with the events of one module, then of several modules in one flit
+    read_counter_set(held);
+    ctrl_write(CTRL_HOLD);
+    reg_expect(REG_CTRL, CTRL_HOLD, "hold_counters read back");
+    corrected_flit("held, corrected in module 2", 4'b0100);
+    expect_counter_set("held, corrected in module 2", held);
+    spoilt_flit("held, crc in module 0", FAULT_CRC, 4'b0001);
+    expect_counter_set("held, crc in module 0", held);
+    spoilt_flit("held, uncorrectable in module 3", FAULT_UNCORRECTABLE, 4'b1000);
+    expect_counter_set("held, uncorrectable in module 3", held);
+    rewound_flit("held, rewind", 1);
+    expect_counter_set("held, rewind", held);
+    corrected_flit("held, corrected in every module", 4'b1111);
+    check(partner.fault_corrected == 4 && partner.fault_bytes == 8,
+          $sformatf("held, corrected in every module: %0d codewords and %0d bytes in the flit", partner.fault_corrected,
+                    partner.fault_bytes));
+    expect_counter_set("held, corrected in every module", held);
+    spoilt_flit("held, crc in modules 1 and 2", FAULT_CRC, 4'b0110);
+    expect_counter_set("held, crc in modules 1 and 2", held);
+    arm_tx(FAULT_UNCORRECTABLE, 0, 2);
+    arm_tx(FAULT_BYTES, 1, 0, 0, 40, 90);
+    arm_tx(FAULT_CRC, 3, 1);
+    wait_tx_fault_closed("held, three kinds in one flit");
+    wait_cycles(40);
+    expect_counter_set("held, three kinds in one flit", held);
+
+    // held while errors keep coming, read as they come
+    for (int i = 0; i < 24; i++) begin
+      case (i % 4)
+        0: arm_tx(FAULT_BYTES, (i / 4) % 4, 0, 0, 3 + i, 60 + i);
+        1: arm_tx(FAULT_LANE_WORD, (i / 4 + 1) % 4, (i / 4) % 4, i % 16);
+        2: arm_tx(FAULT_CRC, (i / 4 + 2) % 4, (i / 4) % 4);
+        default: begin
+          arm_tx(FAULT_BYTES, 0, 0, 0, 20 + i, 20 + i);
+          arm_tx(FAULT_BYTES, 3, 0, 0, 30 + i, 100 + i);
+        end
+      endcase
+      if (i == 9)
+        arm_rx(FAULT_UNCORRECTABLE, 2, 0);
+      wait_cycles(30);
+      if (i % 3 == 2)
+        expect_counter_set($sformatf("held under errors, step %0d", i), held);
+    end
+    wait_tx_fault_closed("held under errors");
+    wait_rx_fault_closed("held under errors");
+    wait_cycles(40);
+    expect_counter_set("held under errors", held);
+    check(link_falls == falls, "errors while held dropped the link");
+
+    // released: the held cycles' events are never counted
+    ctrl_write(32'h0);
+    reg_expect(REG_CTRL, 32'h0, "hold_counters released");
+    count_on_from(held);
+    wait_cycles(100);
+    expect_counter_set("released", held);
+    check_counters("released", 1, -1, held[4], held[5], held[6]);
+    corrected_flit("released, corrected in modules 0 and 3", 4'b1001);
+    spoilt_flit("released, crc in modules 0 and 1", FAULT_CRC, 4'b0011);
+    rewound_flit("released, rewind", 0);
+    check_counters("counting after the release", 1, -1, held[4] + 1, held[5], held[6]);
+
+    // a clear while held clears, and the counters stay at zero
+    ctrl_write(CTRL_HOLD);
+    read_counter_set(held);
+    corrected_flit("held before a clear", 4'b0010);
+    expect_counter_set("held before a clear", held);
+    ctrl_write(CTRL_HOLD | CTRL_CLEAR);
+    reg_expect(REG_CTRL, CTRL_HOLD, "clear while held: CTRL");
+    expect_counter_set("clear while held", zero);
+    error_mix("cleared and held");
+    corrected_flit("cleared and held, corrected in every module", 4'b1111);
+    expect_counter_set("cleared and held", zero);
+    ctrl_write(32'h0);
+    count_on_from(zero);
+    expect_counter_set("released after a clear while held", zero);
+    error_mix("released after a clear while held");
+    check_counters("released after a clear while held", 1, -1, 1, 0, 0);
+
+    // cleared and held in one write from counting
+    read_counter_set(held);
+    check(held[0] != 0 && held[2] != 0 && held[7] != 0, "nothing to clear before clear and hold");
+    ctrl_write(CTRL_HOLD | CTRL_CLEAR);
+    reg_expect(REG_CTRL, CTRL_HOLD, "clear and hold: CTRL");
+    expect_counter_set("clear and hold", zero);
+    error_mix("after clear and hold");
+    expect_counter_set("after clear and hold", zero);
+
+    // cleared in the write that releases: the held cycles' events stay dropped
+    ctrl_write(32'h0);
+    error_mix("before a clear that releases");
+    ctrl_write(CTRL_HOLD);
+    read_counter_set(held);
+    error_mix("held before a clear that releases");
+    expect_counter_set("held before a clear that releases", held);
+    ctrl_write(CTRL_CLEAR);
+    reg_expect(REG_CTRL, 32'h0, "clear that releases: CTRL");
+    expect_counter_set("clear that releases", zero);
+    count_on_from(zero);
+    error_mix("after a clear that releases");
+    check_counters("after a clear that releases", 1, -1, 1, 0, 0);
+
+    // retrain, hold and clear in every combination, from counting and from held
+    for (int held_before = 0; held_before < 2; held_before++)
+      for (int value = 0; value < 8; value++)
+        ctrl_combination(1'(held_before), 3'(value));
+    ctrl_write(32'h0);
+
+    // without byte strobe 0 a write of CTRL changes nothing
+    corrected_flit("before the strobe checks", 4'b0011);
+    read_counter_set(values);
+    check(values[0] != 0 && values[7] != 0, "nothing to clear before the strobe checks");
+    falls = link_falls;
+    ctrl_write(CTRL_RETRAIN | CTRL_HOLD | CTRL_CLEAR, 4'b1110);
+    wait_cycles(200);
+    reg_expect(REG_CTRL, 32'h0, "CTRL after all three fields without byte strobe 0");
+    expect_counter_set("all three fields without byte strobe 0", values);
+    check(link_falls == falls, "a write of CTRL without byte strobe 0 retrained");
+    corrected_flit("counting after a write without byte strobe 0", 4'b0100);
+    values[0]++;
+    values[7] += 2;
+    expect_counter_set("counting after a write without byte strobe 0", values);
+    ctrl_write(CTRL_HOLD | 32'h0000_0C00);
+    read_counter_set(values);
+    ctrl_write(CTRL_CLEAR, 4'b0000);
+    ctrl_write(32'h0, 4'b0010);
+    ctrl_write(CTRL_CLEAR | 32'hFFFF_FF00, 4'b1110);
+    reg_expect(REG_CTRL, CTRL_HOLD, "held after writes without byte strobe 0");
+    expect_counter_set("held after writes without byte strobe 0", values);
+    corrected_flit("held after writes without byte strobe 0", 4'b1000);
+    expect_counter_set("held after writes without byte strobe 0, then an event", values);
+    check(link_falls == falls, "writes of CTRL without byte strobe 0 retrained");
+
+    // an axi reset keeps the hold, a core reset ends it
+    axi_reset_pulse("axi reset while held", 23);
+    wait_cycles(50);
+    reg_expect(REG_CTRL, CTRL_HOLD, "CTRL after an axi reset");
+    corrected_flit("held after an axi reset", 4'b0001);
+    expect_counter_set("held after an axi reset", values);
+    core_reset_pulse(0, 0);
+    wait_link_up("core reset while held");
+    wait_cycles(100);
+    check_reset_values("core reset while held");
+    read_counter_set(values);
+    count_on_from(values);
+    corrected_flit("counting after a core reset", 4'b0110);
+    spoilt_flit("counting after a core reset", FAULT_CRC, 4'b0001);
+    check_counters("counting after a core reset", 1, -1, -1, values[5], values[6]);
+
+    // the edges of every write against a counter's own clear, at both axi phases
+    for (int phase = 0; phase < 2; phase++) begin
+      core_reset_pulse(0, 1'(phase));
+      wait_link_up($sformatf("sweeps after core reset %0d", phase));
+      wait_cycles(100);
+      count_on_from('{default: 0});
+      for (int kind = 0; kind < SWEEPS; kind++)
+        counter_sweep($sformatf("core reset %0d", phase), kind);
+    end
+    check_sweeps("sweeps");
+    drain("counters");
+  endtask
+
+  // the test runs in a process of its own, so that a simulator that compiles the bench to C++ builds it as a
+  // function apart from the other tests, which keeps that build short
+  bit counters_start = 0;
+  bit counters_done = 0;
+
+  initial begin
+    wait (counters_start);
+    test_counters();
+    counters_done = 1;
+  end
+
   `include "lulua_tb_directed.svh"
   `include "lulua_tb_training.svh"
 
@@ -2326,7 +2773,7 @@
       end
     join_none
 
-    watchdog_cycles = test_name == "workload" ? 20000 : 40000;
+    watchdog_cycles = test_name == "workload" ? 20000 : test_name == "counters" ? 60000 : 40000;
     fork
       begin
         wait (cycle >= watchdog_cycles);
@@ -2352,6 +2799,10 @@
       "loopback": test_loopback();
       "random": test_random();
       "corners": test_corners();
+      "counters": begin
+        counters_start = 1;
+        wait (counters_done);
+      end
       default: check(0, {"unknown test ", test_name});
     endcase
     finish_run();
