  // training codewords at the transmit ports
  // a lane disabled in mid-codeword sends zeros from then on, so a lane whose words 1 and 3 disagree is
  // left out when one of them is zero.
  int train_word_index = 0;
  bit [15:0] train_marker_lanes [4];
  word_t train_words [4][4];
  bit train_after_reset = 0;
  bit train_last_valid = 0;
  bit [7:0] train_last_slot = 0;
  longint train_last_at = 0;
  int unsigned train_codewords = 0;
  int unsigned train_first_slots = 0;
  bit [2:0] train_last_flags = 0;

  function automatic bit marker_word();
    bit found;
    found = 0;
    for (int m = 0; m < 4; m++)
      for (int l = 0; l < 16; l++)
        if (phy_tx_data[m][16 * l +: 16] === MARKER)
          found = 1;
        else if (phy_tx_data[m][16 * l +: 16] !== 16'h0)
          return 0;
    return found;
  endfunction

  function automatic void train_codeword_check(longint at);
    bit [15:0] w1, w2, w3;
    bit have_slot;
    bit [7:0] slot;
    bit [15:0] flags_word;
    bit have_flags;
    have_slot = 0;
    have_flags = 0;
    slot = 0;
    flags_word = 0;
    for (int m = 0; m < 4; m++)
      for (int l = 0; l < 16; l++) begin
        w1 = train_words[m][1][16 * l +: 16];
        w2 = train_words[m][2][16 * l +: 16];
        w3 = train_words[m][3][16 * l +: 16];
        if (w2[15:3] != 0)
          check(0, $sformatf("training codeword at %0d: word 2 of lane %0d module %0d is %h", at, l, m, w2));
        if (w2 != 0) begin
          if (have_flags && w2 != flags_word)
            check(0, $sformatf("training codeword at %0d: lane %0d module %0d flags %h, others %h", at, l, m, w2,
                               flags_word));
          have_flags = 1;
          flags_word = w2;
        end
        if (!train_marker_lanes[m][l])
          continue;
        if (w1[15:8] != 0 || w3 != {8'h00, ~w1[7:0]}) begin
          if (w1 != 0 && w3 != 0)
            check(0, $sformatf("training codeword at %0d: lane %0d module %0d words 1 and 3 are %h %h", at, l, m,
                               w1, w3));
          continue;
        end
        if (have_slot && w1[7:0] != slot)
          check(0, $sformatf("training codeword at %0d: lane %0d module %0d slot %0d, others %0d", at, l, m,
                             w1[7:0], slot));
        have_slot = 1;
        slot = w1[7:0];
      end
    if (!have_slot)
      return;
    train_codewords++;
    train_last_flags = have_flags ? flags_word[2:0] : 3'd0;

    // the slot counter starts with the core reset's release and advances every slot
    if (train_after_reset) begin
      check(slot == 0, $sformatf("first training codeword after the core reset carries slot %0d", slot));
      train_first_slots++;
    end
    if (train_last_valid && at == train_last_at + 4)
      check(slot == 8'(train_last_slot + 1), $sformatf("training codeword at %0d carries slot %0d, the one before %0d",
                                                       at, slot, train_last_slot));
    train_after_reset = 0;
    train_last_valid = 1;
    train_last_slot = slot;
    train_last_at = at;
  endfunction

  always @(negedge core_clk) begin
    if (!started || (core_rst_n !== 1'b1 && test_mode !== 1'b1)) begin
      train_word_index = 0;
      train_last_valid = 0;
      train_after_reset = 1;
    end else if (train_word_index != 0) begin
      for (int m = 0; m < 4; m++)
        train_words[m][train_word_index] = phy_tx_data[m];
      train_word_index = (train_word_index + 1) % 4;
      if (train_word_index == 0)
        train_codeword_check(cycle - 3);
    end else if (marker_word()) begin
      for (int m = 0; m < 4; m++)
        for (int l = 0; l < 16; l++)
          train_marker_lanes[m][l] = phy_tx_data[m][16 * l +: 16] === MARKER;
      train_word_index = 1;
    end
  end

  // markers spoilt on the way to the dut, a lane mask per module
  bit [15:0] marker_fault [4] = '{default: 0};

  always @(negedge core_clk)
    if ((marker_fault[0] | marker_fault[1] | marker_fault[2] | marker_fault[3]) != 0)
      for (int m = 0; m < 4; m++)
        for (int l = 0; l < 16; l++)
          if (marker_fault[m][l] && p2d_hist[m][history_index(cycle)][16 * l +: 16] == MARKER)
            p2d_hist[m][history_index(cycle)][16 * l +: 16] = MARKER ^ 16'h0100;

  // one lane in each module whose marker always has a bit flipped, so no module may lock
  task automatic spoilt_markers(input string what);
    bit [31:0] status;
    for (int pass = 0; pass < 16; pass++) begin
      for (int m = 0; m < 4; m++)
        marker_fault[m] = 16'(1) << ((pass + 4 * m) % 16);
      // the good markers still in the channel must have passed before the search restarts
      wait_cycles(40);
      reg_write(REG_CTRL, 32'h2);
      wait_cycles(200);
      reg_read(REG_STATUS, status);
      check(status[7:4] == 0 && status[3] == 0 && status[1:0] == 0,
            $sformatf("%s: STATUS %h with the markers spoilt on lanes %0d, %0d, %0d and %0d of modules 0 to 3", what,
                      status, pass, (pass + 4) % 16, (pass + 8) % 16, (pass + 12) % 16));
    end
    for (int m = 0; m < 4; m++)
      marker_fault[m] = 0;
    wait_link_up(what);
    wait_cycles(100);
    check_status_up(what, 0);
    drain(what);
  endtask

  // the far end's slot counter jumps when it next enters training
  int unsigned slot_jump = 0;
  int unsigned slot_jump_entries = 0;

  always @(negedge core_clk)
    if (slot_jump != 0 && partner.train_entries != slot_jump_entries) begin
      partner.tx_slot = partner.tx_slot + byte_t'(slot_jump);
      slot_jump = 0;
    end

  // each module in turn moved by 13 words while the link retrains, so that it locks last
  // the far end's slot numbers jump by 14 at the same time, which is close to the 16 slots that a fifo holds, so a
  // read start taken from the alignment before the retrain would read overwritten words.
  task automatic module_moves(input string what);
    int skew [4];
    clear_counters();
    for (int step = 0; step < 5; step++) begin
      skew = '{0, 0, 0, 0};
      if (step < 4)
        skew[step] = 13;
      draw_channel(8, 6, skew, 3);
      slot_jump_entries = partner.train_entries;
      slot_jump = 14;
      retrain_channel($sformatf("%s, module skew %0d %0d %0d %0d", what, skew[0], skew[1], skew[2], skew[3]));
      check(slot_jump == 0, $sformatf("%s: far end did not train", what));
      wait_cycles(200);
    end
    drain(what);
    check_counters(what, 0, 0, -1, 5, 0);
  endtask

  // the first training codeword after the given cycle in which the dut reports locked = 1 (word 2, bit 0)
  task automatic wait_dut_locked(input longint since, input int timeout, output longint at);
    int waited;
    waited = 0;
    while (waited < timeout && !(train_last_valid && train_last_at > since && train_last_flags[0])) begin
      @(posedge core_clk);
      waited++;
    end
    at = (train_last_valid && train_last_at > since && train_last_flags[0]) ? train_last_at : -1;
  endtask

  // a lane is found from two training codewords in a row with the marker and consecutive slot numbers, whatever
  // those numbers are: the markers come back at a far-end slot of 0 and then of 8 modulo 16, and the dut must
  // report locked = 1 equally soon after both
  task automatic marker_restore(input string what);
    longint took [2];
    longint restored, at;
    for (int pass = 0; pass < 2; pass++) begin
      for (int m = 0; m < 4; m++)
        marker_fault[m] = 16'hFFFF;
      wait_cycles(40);
      reg_write(REG_CTRL, 32'h2);
      wait_cycles(200);
      while (!(partner.tx_phase == 0 && partner.tx_slot[3:0] == 4'(8 * pass)))
        @(posedge core_clk);
      for (int m = 0; m < 4; m++)
        marker_fault[m] = 0;
      restored = cycle;
      wait_dut_locked(restored, 800, at);
      check(at >= 0, $sformatf("%s: dut not locked 800 cycles after the markers came back at slot %0d mod 16", what,
                               8 * pass));
      took[pass] = at - restored;
      note($sformatf("%s: markers back from a far-end slot of %0d mod 16, dut locked after %0d cycles", what, 8 * pass,
                     took[pass]));
      wait_link_up(what);
      wait_cycles(100);
    end
    check(took[0] >= 0 && took[1] >= 0 && took[0] - took[1] <= 8 && took[1] - took[0] <= 8,
          $sformatf("%s: lock took %0d and %0d cycles from far-end slots 0 and 8 mod 16", what, took[0], took[1]));
    drain(what);
  endtask

  // the reference lane (the lowest enabled one) loses its marker for 20 slots after it was found, and lane 9 is
  // found last: the module locks with the slot count carried over the codewords without a reference marker, and
  // the four modules' ready slots must still agree, so the dut aligns and the link comes up
  task automatic reference_marker_lost(input string what);
    longint restored, at;
    // training codewords read before lane 0 has its marker again are bad codewords, so that they do not lose the
    // lock, LOCK.loss_limit is 15 meanwhile; a ready slot off by whole fifos then shows as crc errors in the data phase
    expected_lock = 32'hF;
    reg_write(REG_LOCK, expected_lock);
    clear_counters();
    for (int m = 0; m < 4; m++)
      marker_fault[m] = 16'h0200;
    wait_cycles(40);
    reg_write(REG_CTRL, 32'h2);
    wait_cycles(200);
    for (int m = 0; m < 4; m++)
      marker_fault[m] = 16'h0201;
    wait_cycles(4 * 20);
    for (int m = 0; m < 4; m++)
      marker_fault[m] = 16'h0001;
    restored = cycle;
    wait_dut_locked(restored, 800, at);
    check(at >= 0, $sformatf("%s: dut not locked 800 cycles after lane 9 came back, lane 0 without markers", what));
    note($sformatf("%s: dut locked %0d cycles after lane 9 came back", what, at - restored));
    for (int m = 0; m < 4; m++)
      marker_fault[m] = 0;
    wait_link_up(what);
    wait_cycles(200);
    check_status_up(what, 0);
    drain(what);
    check_counters(what, 1, 0, -1, 1, 0);
    expected_lock = 32'h4;
    reg_write(REG_LOCK, expected_lock);
  endtask

  task automatic test_training();
    spoilt_markers("spoilt markers");
    marker_restore("marker restore");
    reference_marker_lost("reference marker lost");
    module_moves("module moves");
    check(train_first_slots != 0 && train_codewords > 100,
          $sformatf("%0d training codewords checked, %0d of them first after a core reset", train_codewords,
                    train_first_slots));
  endtask
