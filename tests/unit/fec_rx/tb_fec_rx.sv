module tb_fec_rx;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD = 500;
  localparam int START_LATENCY = 7;
  localparam int MAX_SLOTS = 16384;

  // clocks and resets
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  int   rx_phase;

  always #(HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #1;
    #(rx_phase);
    forever #(HALF_PERIOD) rx_clk = ~rx_clk;
  end

  // device under test
  logic [255:0] phy_rx_data = '0;
  logic         lk_tx_search = 1'b0;
  logic         lk_tx_rd_start = 1'b0;
  logic [7:0]   lk_tx_rd_slot = 8'd0;
  logic [15:0]  cfg_lane_en = 16'hFFFF;
  logic [3:0]   cfg_loss_limit = 4'd4;
  logic         decoded_first = 1'b0;
  logic         decoded_train = 1'b0;
  logic [3:0]   decoded_status = 4'd0;
  logic         lk_rx_lock;
  logic         lk_rx_ready;
  logic [7:0]   lk_rx_ready_slot;
  logic         rd_valid;
  logic         rd_first;
  logic [255:0] rd_data;
  logic [7:0]   rd_slot;
  logic         rd_train;
  logic [7:0]   rd_peer_slot;
  logic [2:0]   rd_peer_flags;

  logic         rx_clock;
  logic         write_enable;
  logic [5:0]   write_address;
  logic [255:0] write_data;
  logic [5:0]   write_pointer_gray;
  logic         rx_active;

  fec_rx_capture u_capture (
    .rx_clk             (rx_clk),
    .core_clk           (core_clk),
    .rx_rst_n           (rx_rst_n),
    .test_mode          (1'b0),
    .phy_rx_data        (phy_rx_data),
    .rx_clock           (rx_clock),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_pointer_gray (write_pointer_gray),
    .rx_active          (rx_active)
  );

  fec_deskew u_deskew (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .rx_clock           (rx_clock),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_pointer_gray (write_pointer_gray),
    .rx_active          (rx_active),
    .lk_tx_search       (lk_tx_search),
    .lk_tx_rd_start     (lk_tx_rd_start),
    .lk_tx_rd_slot      (lk_tx_rd_slot),
    .cfg_lane_en        (cfg_lane_en),
    .cfg_loss_limit     (cfg_loss_limit),
    .decoded_first      (decoded_first),
    .decoded_train      (decoded_train),
    .decoded_status     (decoded_status),
    .lk_rx_lock         (lk_rx_lock),
    .lk_rx_ready        (lk_rx_ready),
    .lk_rx_ready_slot   (lk_rx_ready_slot),
    .rd_valid           (rd_valid),
    .rd_first           (rd_first),
    .rd_data            (rd_data),
    .rd_slot            (rd_slot),
    .rd_train           (rd_train),
    .rd_peer_slot       (rd_peer_slot),
    .rd_peer_flags      (rd_peer_flags)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // random numbers, the same in every simulator
  int unsigned seed;
  int unsigned random_state;

  function automatic int unsigned random_below(input int unsigned bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % bound;
  endfunction

  // far end
  // a stop puts zeros on every lane at the pins from word quiet_from of the far end's
  // count, and the stream resumes at word quiet_until moved on by jump words, so at
  // another slot number and slot phase
  int          tx_index = -1;
  int          slot_origin;
  bit          tx_training = 1'b1;
  bit          slot_training [MAX_SLOTS];
  int          lane_skew [16];
  logic [15:0] lane_enable;
  int          lowest_lane;
  int          back_limit;
  longint      drive_time [MAX_SLOTS * 4];
  int          quiet_from = -1;
  int          quiet_until = -1;
  int          jump = 0;
  bit          quiet = 1'b0;
  int          damaged_slot [2] = '{-1, -1};
  int          damaged_lane [2];

  function automatic logic [7:0] slot_number(input int slot);
    return 8'(slot_origin + slot);
  endfunction

  function automatic logic [2:0] training_flags(input int slot);
    return 3'(3 * slot + 1);
  endfunction

  function automatic bit damaged(input int slot);
    return slot == damaged_slot[0] || slot == damaged_slot[1];
  endfunction

  // one flag bit of word 2 flipped on one lane
  function automatic logic [2:0] lane_flags(input int slot, input int lane);
    logic [2:0] flags;
    flags = training_flags(slot);
    for (int i = 0; i < 2; i++) begin
      if (slot == damaged_slot[i] && lane == damaged_lane[i])
        flags[slot % 3] = !flags[slot % 3];
    end
    return flags;
  endfunction

  function automatic logic [15:0] data_word(input int slot, input int word, input int lane);
    int unsigned mix;
    mix = slot * 32'h9E3779B1 + word * 32'h85EBCA77 + lane * 32'hC2B2AE3D + seed;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return mix[15:0];
  endfunction

  function automatic logic [15:0] lane_word(input int slot, input int word, input int lane);
    if (!lane_enable[lane] || slot < 0)
      return 16'h0000;
    if (!slot_training[slot])
      return data_word(slot, word, lane);
    case (word)
      0: return 16'hB38F;
      1: return {8'h00, slot_number(slot)};
      2: return {13'd0, lane_flags(slot, lane)};
      default: return {8'h00, ~slot_number(slot)};
    endcase
  endfunction

  initial begin
    forever begin
      @(negedge rx_clk);
      tx_index++;
      if (tx_index == quiet_from)
        quiet = 1'b1;
      if (tx_index == quiet_until) begin
        quiet = 1'b0;
        tx_index += jump;
        slot_training[tx_index / 4] = tx_training;
      end
      drive_time[tx_index] = $time;
      if (tx_index % 4 == 0)
        slot_training[tx_index / 4] = tx_training;
      for (int l = 0; l < 16; l++) begin
        int n;
        n = tx_index - lane_skew[l];
        phy_rx_data[16 * l +: 16] = (n < 0 || quiet) ? 16'h0000 : lane_word(n / 4, n % 4, l);
      end
    end
  end

  // newest slot whose last word has been written on every enabled lane
  function automatic int newest_written_slot();
    int newest;
    newest = MAX_SLOTS;
    for (int l = 0; l < 16; l++) begin
      if (lane_enable[l]) begin
        int last_word;
        int slot;
        last_word = tx_index - lane_skew[l] - 2;
        slot = (last_word + 1) / 4 - 1;
        if (slot < newest)
          newest = slot;
      end
    end
    return newest;
  endfunction

  function automatic int unwrap_slot(input logic [7:0] number);
    int head;
    head = tx_index / 4;
    return head - int'(8'(slot_number(head) - number));
  endfunction

  // stream monitor
  int     core_cycle = 0;
  bit     stream_armed = 1'b0;
  int     first_due;
  int     stream_slot;
  int     stream_word;
  bit     codeword_ok;
  bit     train_seen;
  int     codewords_checked;
  int     damaged_checked;
  longint latency_min = 64'h7FFF_FFFF_FFFF_FFFF;
  longint latency_max = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (stream_armed) begin
      if (core_cycle < first_due) begin
        if (rd_valid)
          check(1'b0, "rd_valid before the fixed start latency");
      end else begin
        if (core_cycle == first_due) begin
          check(rd_valid && rd_first, "first word at the fixed start latency");
          stream_word = 0;
          codeword_ok = 1'b1;
          train_seen = 1'b0;
        end
        if (rd_train === 1'b1)
          train_seen = 1'b1;
        if (!rd_valid || (rd_first != (stream_word == 0)))
          codeword_ok = 1'b0;
        for (int l = 0; l < 16; l++) begin
          if (lane_enable[l]) begin
            longint latency;
            if (rd_data[16 * l +: 16] !== lane_word(stream_slot, stream_word, l))
              codeword_ok = 1'b0;
            latency = $time - drive_time[4 * stream_slot + stream_word + lane_skew[l]];
            if (latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
          end
        end
        if (stream_word == 0) begin
          if (rd_slot !== slot_number(stream_slot))
            codeword_ok = 1'b0;
        end
        if (stream_word == 2 && slot_training[stream_slot] && !damaged(stream_slot)) begin
          if (rd_peer_slot !== slot_number(stream_slot))
            codeword_ok = 1'b0;
          if (rd_peer_flags !== training_flags(stream_slot))
            codeword_ok = 1'b0;
        end
        if (stream_word == 3) begin
          // a flag word that one lane damaged is never taken for training
          if (damaged(stream_slot)) begin
            check(!train_seen, $sformatf("slot %0d, flags damaged on lane %0d: not training", stream_slot,
                                         (stream_slot == damaged_slot[0]) ? damaged_lane[0] : damaged_lane[1]));
            damaged_checked++;
          end else if (train_seen !== slot_training[stream_slot]) begin
            codeword_ok = 1'b0;
          end
          check(codeword_ok, $sformatf("aligned codeword of slot %0d", stream_slot));
          codewords_checked++;
          stream_slot++;
          stream_word = 0;
          codeword_ok = 1'b1;
          train_seen = 1'b0;
        end else begin
          stream_word++;
        end
      end
    end
  end

  // steps
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic acquire(input string what);
    int waited;
    int newest;
    int ready;
    bit bounds_ok;
    logic [7:0] number;
    int back;

    waited = 0;
    while (!lk_rx_lock && waited < 3000) begin
      cycles(1);
      waited++;
    end
    check(lk_rx_lock, {what, ": lock"});

    waited = 0;
    while (!lk_rx_ready && waited < 100) begin
      cycles(1);
      waited++;
    end
    check(lk_rx_ready, {what, ": ready"});

    bounds_ok = 1'b1;
    for (int i = 0; i < 24; i++) begin
      cycles(1);
      ready = unwrap_slot(lk_rx_ready_slot);
      newest = newest_written_slot();
      if (!lk_rx_ready || ready > newest || ready < newest - 4) begin
        bounds_ok = 1'b0;
        $display("ready slot %0d, newest written %0d", ready, newest);
      end
    end
    check(bounds_ok, {what, ": ready slot written on every lane and recent"});

    // another module may report an older slot, as far as the skew of all
    // lanes allows, and the start comes 4 to 7 cycles after the report
    number = lk_rx_ready_slot;
    back = random_below(back_limit + 1);
    ready = unwrap_slot(number);
    cycles(3 + random_below(4));
    lk_tx_rd_start = 1'b1;
    lk_tx_rd_slot = number - 8'(back);
    stream_slot = ready - back;
    first_due = core_cycle + 1 + START_LATENCY;
    stream_armed = 1'b1;
    cycles(1);
    lk_tx_rd_start = 1'b0;
  endtask

  task automatic stream_for(input int slots, input string what);
    int delivered_before;
    delivered_before = codewords_checked;
    cycles(4 * slots + START_LATENCY);
    check(codewords_checked - delivered_before >= slots, {what, ": codewords delivered"});
  endtask

  task automatic expect_unlock(input int limit, input string what);
    int waited;
    waited = 0;
    while (lk_rx_lock && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(!lk_rx_lock, {what, ": lock dropped"});
    cycles(2);
    // a codeword cut by the stop is finished with filler words, and no new one starts
    waited = 0;
    while (rd_valid && !rd_first && waited < 4) begin
      cycles(1);
      waited++;
    end
    check(!rd_valid, {what, ": reading stopped"});
  endtask

  task automatic decoded(input bit train, input logic [3:0] status);
    decoded_first = 1'b1;
    decoded_train = train;
    decoded_status = status;
    cycles(1);
    decoded_first = 1'b0;
    decoded_train = 1'b0;
    decoded_status = 4'd0;
    cycles(3);
  endtask

  // a stream that stops, and a new one at another slot phase; the search is requested
  // delay cycles after the lanes carry zeros at the pins, or before it when delay is
  // negative, in which case at most one old codeword arrives after the request, which
  // is too few to find a lane
  task automatic stopped_stream(input int delay, input string what);
    int  search_cycle;
    bit  lock_seen;
    int  stop_words;

    stream_armed = 1'b0;
    tx_training = 1'b1;
    cycles(48);

    // zeros from a codeword boundary of the lowest lane, then the search
    quiet_from = tx_index + 20;
    while ((quiet_from - lane_skew[lowest_lane]) % 4 != 0)
      quiet_from++;
    stop_words = 40;
    quiet_until = quiet_from + stop_words;
    jump = 64 + 1 + random_below(3);
    while (tx_index < quiet_from + delay)
      cycles(1);
    lk_tx_search = 1'b1;
    cycles(1);
    lk_tx_search = 1'b0;
    search_cycle = core_cycle;

    // the old codewords are still in the fifos, but no lock comes before two new ones
    lock_seen = 1'b0;
    cycles(4);
    while (tx_index < quiet_until + jump + 8) begin
      if (lk_rx_lock || lk_rx_ready)
        lock_seen = 1'b1;
      cycles(1);
    end
    check(!lock_seen, $sformatf("%s: no lock on the old codewords (search %0d cycles after the stop)",
                                what, delay));
    acquire(what);
    stream_for(8, what);
    stream_armed = 1'b0;
  endtask

  // scenario
  initial begin
    int group_base [4];
    int lowest_skew;
    int spread_low;
    int spread_high;
    int wide_lane;
    int saved_skew;
    bit never_locked;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h2C9277B5 + 32'hAC564B05;
    if (random_state == 0)
      random_state = 1;
    rx_phase = random_below(2 * HALF_PERIOD);
    slot_origin = random_below(256);

    // lanes of one sram lie within 3 words, all lanes within 16
    lowest_skew = random_below(9);
    for (int k = 0; k < 4; k++)
      group_base[k] = lowest_skew + random_below(14);
    for (int l = 0; l < 16; l++)
      lane_skew[l] = group_base[l / 4] + random_below(4);

    // every fourth seed takes the full tolerance
    if (seed % 4 == 2) begin
      for (int l = 0; l < 16; l++)
        lane_skew[l] = ((l / 4) % 2 == 0) ? lowest_skew + 3 * (l % 2) : lowest_skew + 13 + 3 * ((l + 1) % 2);
    end

    spread_low = lane_skew[0];
    spread_high = lane_skew[0];
    for (int l = 1; l < 16; l++) begin
      if (lane_skew[l] < spread_low)
        spread_low = lane_skew[l];
      if (lane_skew[l] > spread_high)
        spread_high = lane_skew[l];
    end
    back_limit = (16 - (spread_high - spread_low)) / 4 + 1;

    lane_enable = 16'hFFFF;
    if (seed % 2 == 1) begin
      int disabled;
      disabled = 1 + random_below(4);
      for (int i = 0; i < disabled; i++)
        lane_enable[random_below(16)] = 1'b0;
    end
    lowest_lane = 0;
    for (int l = 15; l >= 0; l--) begin
      if (lane_enable[l])
        lowest_lane = l;
    end
    cfg_lane_en = lane_enable;

    $display("seed %0d, rx phase %0d ps, lanes enabled %h, start up to %0d slots back", seed, rx_phase, lane_enable, back_limit);
    for (int l = 0; l < 16; l++)
      $write("%0d ", lane_skew[l]);
    $display("(lane skew in words)");

    cycles(20);
    core_rst_n = 1'b1;
    cycles(4);
    rx_rst_n = 1'b1;

    // training, then data
    acquire("first training");
    damaged_slot[0] = tx_index / 4 + 2;
    damaged_lane[0] = lowest_lane;
    damaged_slot[1] = tx_index / 4 + 5;
    for (int l = 0; l < 16; l++) begin
      if (lane_enable[l])
        damaged_lane[1] = l;
    end
    stream_for(10, "training");
    tx_training = 1'b0;
    stream_for(30, "data");
    check(damaged_checked == 2, "both codewords with a damaged flag read");

    // loss of lock after three bad codewords in a row
    cfg_loss_limit = 4'd3;
    decoded(1'b0, 4'b1000);
    decoded(1'b0, 4'b0100);
    decoded(1'b0, 4'b0001);
    decoded(1'b0, 4'b1100);
    decoded(1'b0, 4'b1000);
    cycles(8);
    check(lk_rx_lock, "two bad codewords in a row keep lock");
    stream_armed = 1'b0;
    decoded(1'b0, 4'b0100);
    expect_unlock(12, "three bad codewords in a row");
    tx_training = 1'b1;

    acquire("after loss of lock");
    stream_for(12, "after loss of lock");

    // search request
    stream_armed = 1'b0;
    lk_tx_search = 1'b1;
    cycles(1);
    lk_tx_search = 1'b0;
    expect_unlock(4, "search request");
    acquire("after search request");
    stream_for(12, "after search request");

    // a limit of 0 acts as 1
    cfg_loss_limit = 4'd0;
    stream_armed = 1'b0;
    decoded(1'b0, 4'b1000);
    expect_unlock(12, "loss limit 0");
    acquire("after loss limit 0");
    stream_for(8, "after loss limit 0");
    cfg_loss_limit = 4'd4;

    // receive reset in the middle of data
    tx_training = 1'b0;
    stream_for(12, "data before receive reset");
    stream_armed = 1'b0;
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    expect_unlock(20, "receive reset");
    tx_training = 1'b1;
    repeat (20) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    acquire("after receive reset");
    stream_for(12, "training after receive reset");
    tx_training = 1'b0;
    stream_for(20, "data after receive reset");
    stream_armed = 1'b0;

    // lanes of one sram 4 words apart never lock
    tx_training = 1'b1;
    wide_lane = -1;
    for (int l = 0; l < 16; l++) begin
      if (wide_lane < 0 && lane_enable[l] && lane_enable[l ^ 1]) begin
        wide_lane = l;
        saved_skew = lane_skew[l];
        lane_skew[l] = lane_skew[l ^ 1] + 4;
      end
    end
    lk_tx_search = 1'b1;
    cycles(1);
    lk_tx_search = 1'b0;
    expect_unlock(4, "sram spread of 4 words");
    never_locked = 1'b1;
    for (int i = 0; i < 800; i++) begin
      cycles(1);
      if (lk_rx_lock)
        never_locked = 1'b0;
    end
    check(never_locked, "sram spread of 4 words: no lock");
    lane_skew[wide_lane] = saved_skew;
    lk_tx_search = 1'b1;
    cycles(1);
    lk_tx_search = 1'b0;
    acquire("after the spread is mended");
    stream_for(8, "after the spread is mended");
    stream_armed = 1'b0;

    // stopped streams, at the seed's skew and with every lane at the same skew
    for (int delay = -4; delay < 6; delay++)
      stopped_stream(delay, "stopped stream");
    for (int l = 0; l < 16; l++)
      lane_skew[l] = lowest_skew;
    back_limit = 16 / 4 + 1;
    for (int delay = -4; delay < 6; delay++)
      stopped_stream(delay, "stopped stream, equal skew");

    $display("codewords checked %0d, phy to rd_data %0d to %0d ps", codewords_checked, latency_min, latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fec_rx unit testbench failed");
    $finish;
  end

  initial begin
    #(64'd50_000_000);
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "fec_rx unit testbench timed out");
  end

endmodule
