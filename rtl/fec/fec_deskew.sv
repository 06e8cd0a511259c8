module fec_deskew (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx_clock,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [5:0]   write_pointer_gray,
  input  logic         rx_active,
  input  logic         lk_tx_search,
  input  logic         lk_tx_rd_start,
  input  logic [7:0]   lk_tx_rd_slot,
  input  logic [15:0]  cfg_lane_en,
  input  logic [3:0]   cfg_loss_limit,
  input  logic         decoded_first,
  input  logic         decoded_train,
  input  logic [3:0]   decoded_status,
  output logic         lk_rx_lock,
  output logic         lk_rx_ready,
  output logic [7:0]   lk_rx_ready_slot,
  output logic         rd_valid,
  output logic         rd_first,
  output logic [255:0] rd_data,
  output logic [7:0]   rd_slot,
  output logic         rd_train,
  output logic [7:0]   rd_peer_slot,
  output logic [2:0]   rd_peer_flags
);

  localparam logic [15:0] MARKER = 16'hB38F;
  localparam logic signed [5:0] OFFSET_LOWEST = 6'sh20;
  localparam logic signed [5:0] OFFSET_HIGHEST = 6'sh1F;

  // one-hot state
  localparam int IDLE = 0;
  localparam int SEARCH = 1;
  localparam int CHECK = 2;
  localparam int LOCKED = 3;
  localparam int READ = 4;

  function automatic logic signed [5:0] signed_max(input logic signed [5:0] a, input logic signed [5:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic signed [5:0] signed_min(input logic signed [5:0] a, input logic signed [5:0] b);
    return (a < b) ? a : b;
  endfunction

  // input registers
  logic        search_request_q;
  logic        start_request_q;
  logic [7:0]  start_slot_q;
  logic [15:0] lane_enable_q;
  logic [15:0] lane_enable_last_q;
  logic        lanes_changed_q;
  logic [3:0]  loss_limit_q;
  logic        decoded_first_q;
  logic        decoded_train_q;
  logic [1:0]  decoded_errors_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      search_request_q <= 1'b0;
      start_request_q <= 1'b0;
      decoded_first_q <= 1'b0;
      lanes_changed_q <= 1'b0;
    end else begin
      search_request_q <= lk_tx_search;
      start_request_q <= lk_tx_rd_start;
      decoded_first_q <= decoded_first;
      lanes_changed_q <= lane_enable_q != lane_enable_last_q;
    end
  end

  always_ff @(posedge core_clk) begin
    start_slot_q <= lk_tx_rd_slot;
    lane_enable_q <= cfg_lane_en;
    lane_enable_last_q <= lane_enable_q;
    loss_limit_q <= cfg_loss_limit;
    decoded_train_q <= decoded_train;
    decoded_errors_q <= decoded_status[3:2];
  end

  // write pointer crossing
  logic [5:0] pointer_gray_sync;
  logic [5:0] pointer_binary;
  logic       rx_up;
  logic [5:0] wptr_decoded_q;
  logic [5:0] wptr_delayed_q;
  logic [5:0] wptr_q;

  for (genvar i = 0; i < 6; i++) begin : gen_pointer_sync
    sync_bit u_sync (
      .clk   (core_clk),
      .rst_n (rst_n),
      .d     (write_pointer_gray[i]),
      .q     (pointer_gray_sync[i])
    );
  end

  sync_bit u_active_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (rx_active),
    .q     (rx_up)
  );

  always_comb begin
    for (int i = 0; i < 6; i++)
      pointer_binary[i] = ^(pointer_gray_sync >> i);
  end

  // a receive reset drops the pointer to zero, which is no gray step, so the
  // pointer is delayed two more cycles to let rx_up fall before it is used.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wptr_decoded_q <= 6'd0;
      wptr_delayed_q <= 6'd0;
      wptr_q <= 6'd0;
    end else begin
      wptr_decoded_q <= pointer_binary;
      wptr_delayed_q <= wptr_decoded_q;
      wptr_q <= wptr_delayed_q;
    end
  end

  // state
  logic [4:0] state_q;
  logic       running;
  logic       all_found_q;
  logic [4:0] check_count_q;
  logic       check_ok_q;
  logic       check_done;
  logic       loss_q;
  logic       restart;
  logic       enter_check;
  logic       enter_lock;
  logic       load;

  assign running = state_q[LOCKED] || state_q[READ];
  assign check_done = state_q[CHECK] && (check_count_q == 5'd18);
  assign restart = rx_up && ((state_q[IDLE] && (wptr_q[5:4] != 2'b00))
                             || (!state_q[IDLE] && (search_request_q || lanes_changed_q))
                             || (check_done && !check_ok_q)
                             || (running && loss_q));
  assign enter_check = rx_up && !restart && state_q[SEARCH] && all_found_q;
  assign enter_lock = rx_up && !restart && check_done;
  assign load = rx_up && !restart && running && start_request_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      state_q <= 5'(1 << IDLE);
    else if (!rx_up)
      state_q <= 5'(1 << IDLE);
    else if (restart)
      state_q <= 5'(1 << SEARCH);
    else if (enter_check)
      state_q <= 5'(1 << CHECK);
    else if (enter_lock)
      state_q <= 5'(1 << LOCKED);
    else if (load)
      state_q <= 5'(1 << READ);
  end

  // words present at a restart
  // the search reads from 4 words below the synchronized pointer, which trails the
  // pins by about 6 words, so the words read first were in the fifos before the
  // restart. detect waits until age 15, when the oldest history word reached the pins
  // after the request, so a stopped stream is never aligned on
  logic [3:0] search_age_q;
  logic       detect;

  always_ff @(posedge core_clk) begin
    if (restart)
      search_age_q <= 4'd0;
    else if (search_age_q != 4'd15)
      search_age_q <= search_age_q + 4'd1;
  end

  assign detect = (state_q[SEARCH] || state_q[CHECK]) && (search_age_q == 4'd15) && !restart;

  // read addresses
  logic [5:0]   read_address_q [4];
  logic [5:0]   start_base_q [4];
  logic         read_enable;
  logic [5:0]   address_fetched_q;
  logic [255:0] read_data;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (restart)
        read_address_q[k] <= wptr_q - 6'd4;
      else if (load)
        read_address_q[k] <= start_base_q[k] + {start_slot_q[3:0], 2'b00};
      else
        read_address_q[k] <= read_address_q[k] + 6'd1;
    end
    address_fetched_q <= read_address_q[0];
  end

  assign read_enable = !state_q[IDLE];

  // fifos, sram k over lanes 4k to 4k+3
  sram_rf64x64 u_sram0 (
    .wclk  (rx_clock),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address_q[0]),
    .rdata (read_data[63:0])
  );

  sram_rf64x64 u_sram1 (
    .wclk  (rx_clock),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address_q[1]),
    .rdata (read_data[127:64])
  );

  sram_rf64x64 u_sram2 (
    .wclk  (rx_clock),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address_q[2]),
    .rdata (read_data[191:128])
  );

  sram_rf64x64 u_sram3 (
    .wclk  (rx_clock),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .rclk  (core_clk),
    .ren   (read_enable),
    .raddr (read_address_q[3]),
    .rdata (read_data[255:192])
  );

  // last four words read on each lane
  // the sram output register holds the newest, so three more are kept here.
  // while the link runs, a lane reads only the word at its own delay, so each word of
  // the history has a clock gate and runs only below the lane's delay; the delays change
  // only in the lock check, and the search waits fifteen cycles after any restart, by
  // which time every word has been loaded again
  logic [15:0] window [16][4];
  // packed, since the gated words are written from 48 always blocks on their own clocks,
  // which an unpacked array would make a memory with 48 write ports
  logic [15:0][2:0][15:0] history_q;
  logic [1:0]  lane_delay_q [16];

  for (genvar l = 0; l < 16; l++) begin : g_history
    for (genvar s = 0; s < 3; s++) begin : g_word
      logic word_clk;

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (!running || (lane_delay_q[l] > 2'(s))),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      if (s == 0) begin : g_first
        always_ff @(posedge word_clk)
          history_q[l][s] <= read_data[16 * l +: 16];
      end else begin : g_next
        always_ff @(posedge word_clk)
          history_q[l][s] <= history_q[l][s-1];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      window[l][0] = read_data[16 * l +: 16];
      window[l][1] = history_q[l][0];
      window[l][2] = history_q[l][1];
      window[l][3] = history_q[l][2];
    end
  end

  // marker candidates
  // word 1 reaches the oldest history word a cycle later, and the lane update
  // takes the slot from there.
  logic [15:0] candidate_q;
  logic [5:0]  candidate_address_q;
  logic        candidate_active_q;
  logic [3:0]  candidate_slot [16];
  logic [15:0] candidate_history_q [4];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      candidate_q <= 16'd0;
      candidate_active_q <= 1'b0;
    end else begin
      for (int l = 0; l < 16; l++)
        candidate_q[l] <= detect
                          && (window[l][3] == MARKER)
                          && (window[l][2][15:8] == 8'h00)
                          && (window[l][0] == {8'h00, ~window[l][2][7:0]});
      candidate_active_q <= detect;
    end
  end

  always_ff @(posedge core_clk) begin
    candidate_address_q <= address_fetched_q - 6'd3;
    candidate_history_q[0] <= candidate_q;
    candidate_history_q[1] <= candidate_history_q[0];
    candidate_history_q[2] <= candidate_history_q[1];
    candidate_history_q[3] <= candidate_history_q[2];
  end

  always_comb begin
    for (int l = 0; l < 16; l++)
      candidate_slot[l] = history_q[l][2][3:0];
  end

  // lanes found
  // a lane base is the address of the lane's marker for slots that are 0 mod 16.
  logic        lane_update;
  logic [15:0] pair;
  logic [15:0] lane_found_q;
  logic [3:0]  lane_next_slot_q [16];
  logic [5:0]  lane_base_q [16];

  assign lane_update = state_q[SEARCH] && !restart && !enter_check;

  always_comb begin
    for (int l = 0; l < 16; l++)
      pair[l] = candidate_q[l]
                && candidate_history_q[3][l]
                && (candidate_slot[l] == lane_next_slot_q[l]);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || restart)
      lane_found_q <= 16'd0;
    else if (lane_update)
      lane_found_q <= lane_found_q | pair;
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 16; l++) begin
      if (candidate_q[l])
        lane_next_slot_q[l] <= candidate_slot[l] + 4'd1;
      if (lane_update && pair[l])
        lane_base_q[l] <= {candidate_address_q[5:2] - candidate_slot[l], candidate_address_q[1:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || restart)
      all_found_q <= 1'b0;
    else
      all_found_q <= (&(lane_found_q | ~lane_enable_q)) && (|lane_enable_q);
  end

  // reference lane
  logic [3:0] lowest_lane;
  logic [3:0] reference_lane_q;

  always_comb begin
    lowest_lane = 4'd0;
    for (int l = 15; l >= 0; l--) begin
      if (lane_enable_q[l])
        lowest_lane = 4'(l);
    end
  end

  always_ff @(posedge core_clk) begin
    reference_lane_q <= lowest_lane;
  end

  // slot flywheel of the reference lane
  logic       flywheel_valid_q;
  logic [7:0] flywheel_slot_q;
  logic [5:0] flywheel_address_q;
  logic       reference_candidate;

  assign reference_candidate = candidate_q[reference_lane_q];

  always_ff @(posedge core_clk) begin
    if (!rst_n || restart)
      flywheel_valid_q <= 1'b0;
    else if (reference_candidate)
      flywheel_valid_q <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (reference_candidate) begin
      flywheel_slot_q <= history_q[reference_lane_q][2][7:0];
      flywheel_address_q <= candidate_address_q;
    end else if (candidate_active_q && (flywheel_address_q == candidate_address_q - 6'd4)) begin
      flywheel_slot_q <= flywheel_slot_q + 8'd1;
      flywheel_address_q <= candidate_address_q;
    end
  end

  // lock check, one lane a cycle
  logic [5:0]        reference_base_q;
  logic [5:0]        reference_start_q;
  logic [3:0]        check_lane;
  logic signed [5:0] relative_q;
  logic              relative_enable_q;
  logic [3:0]        relative_lane_q;
  logic              relative_valid_q;
  logic              group_start;
  logic signed [5:0] group_high_q;
  logic signed [5:0] group_low_q;
  logic              group_used_q;
  logic [1:0]        group_index_q;
  logic              group_valid_q;
  logic signed [6:0] group_spread;
  logic signed [5:0] module_high_q;
  logic [5:0]        latest_base_q;

  assign check_lane = check_count_q[3:0];

  always_ff @(posedge core_clk) begin
    if (enter_check)
      check_count_q <= 5'd0;
    else if (state_q[CHECK] && !check_done)
      check_count_q <= check_count_q + 5'd1;
  end

  // offset from the reference lane
  always_ff @(posedge core_clk) begin
    if (enter_check) begin
      reference_base_q <= lane_base_q[reference_lane_q];
      reference_start_q <= lane_base_q[reference_lane_q] - 6'd3;
    end
    relative_q <= lane_enable_q[check_lane] ? lane_base_q[check_lane] - reference_base_q : 6'd0;
    relative_enable_q <= lane_enable_q[check_lane];
    relative_lane_q <= check_lane;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      relative_valid_q <= 1'b0;
      group_valid_q <= 1'b0;
    end else begin
      relative_valid_q <= state_q[CHECK] && !check_count_q[4];
      group_valid_q <= relative_valid_q && (relative_lane_q[1:0] == 2'd3);
    end
  end

  // extremes of each sram's enabled lanes
  // the delay register holds the lane's offset bits until its sram is complete
  assign group_start = relative_lane_q[1:0] == 2'd0;

  always_ff @(posedge core_clk) begin
    if (relative_valid_q) begin
      if (relative_enable_q) begin
        group_high_q <= (group_start || !group_used_q) ? relative_q : signed_max(group_high_q, relative_q);
        group_low_q <= (group_start || !group_used_q) ? relative_q : signed_min(group_low_q, relative_q);
      end else if (group_start) begin
        group_high_q <= OFFSET_LOWEST;
        group_low_q <= OFFSET_HIGHEST;
      end
      group_used_q <= relative_enable_q || (group_used_q && !group_start);
      group_index_q <= relative_lane_q[3:2];
    end
  end

  // spread, lane delays and read bases
  assign group_spread = 7'(group_high_q) - 7'(group_low_q);

  always_ff @(posedge core_clk) begin
    if (enter_check) begin
      check_ok_q <= 1'b1;
      module_high_q <= OFFSET_LOWEST;
    end else if (group_valid_q && group_used_q) begin
      if (group_spread > 7'sd3)
        check_ok_q <= 1'b0;
      module_high_q <= signed_max(module_high_q, group_high_q);
    end
  end

  always_ff @(posedge core_clk) begin
    if (relative_valid_q)
      lane_delay_q[relative_lane_q] <= relative_q[1:0];
    if (group_valid_q) begin
      for (int j = 0; j < 4; j++)
        lane_delay_q[4 * group_index_q + j] <= group_high_q[1:0] - lane_delay_q[4 * group_index_q + j];
      start_base_q[group_index_q] <= reference_start_q + (group_used_q ? group_high_q : 6'sd0);
    end
    if (check_done)
      latest_base_q <= reference_base_q + module_high_q;
  end

  // ready slot
  // the low bits follow the pointer and the upper bits start from the flywheel.
  logic [5:0] ready_distance;
  logic [3:0] ready_nibble_q;
  logic [3:0] nibble_gap;
  logic       lock_entered_q;
  logic       ready_init_q;
  logic       ready_valid_q;
  logic [7:0] ready_slot_q;

  assign ready_distance = wptr_q - latest_base_q;
  assign nibble_gap = ready_nibble_q - flywheel_slot_q[3:0];

  always_ff @(posedge core_clk) begin
    ready_nibble_q <= ready_distance[5:2] - 4'd1;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || restart || !rx_up) begin
      lock_entered_q <= 1'b0;
      ready_init_q <= 1'b0;
      ready_valid_q <= 1'b0;
    end else begin
      lock_entered_q <= enter_lock;
      ready_init_q <= lock_entered_q;
      if (ready_init_q)
        ready_valid_q <= flywheel_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ready_init_q)
      ready_slot_q <= flywheel_slot_q + {{4{nibble_gap[3]}}, nibble_gap};
    else if (ready_nibble_q != ready_slot_q[3:0])
      ready_slot_q <= ready_slot_q + 8'd1;
  end

  // loss of lock
  logic       bad_codeword;
  logic [3:0] bad_count_q;
  logic [3:0] loss_threshold;

  assign bad_codeword = decoded_first_q && !decoded_train_q && (decoded_errors_q != 2'b00);
  assign loss_threshold = (loss_limit_q == 4'd0) ? 4'd1 : loss_limit_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n || !state_q[READ] || load)
      loss_q <= 1'b0;
    else
      loss_q <= bad_count_q >= loss_threshold;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || !state_q[READ] || load)
      bad_count_q <= 4'd0;
    else if (bad_codeword && (bad_count_q != 4'd15))
      bad_count_q <= bad_count_q + 4'd1;
    else if (decoded_first_q && !bad_codeword)
      bad_count_q <= 4'd0;
  end

  // read stream
  // the read starts three words early for the delayed lanes.
  logic [2:0] fill_count_q;
  logic [1:0] word_position_q;
  logic [7:0] slot_count_q;
  logic       streaming;

  assign streaming = state_q[READ] && (fill_count_q == 3'd4);

  always_ff @(posedge core_clk) begin
    if (load) begin
      fill_count_q <= 3'd0;
      word_position_q <= 2'd0;
      slot_count_q <= start_slot_q;
    end else begin
      if (fill_count_q != 3'd4)
        fill_count_q <= fill_count_q + 3'd1;
      word_position_q <= word_position_q + 2'd1;
      if (streaming && (word_position_q == 2'd0))
        slot_count_q <= slot_count_q + 8'd1;
    end
  end

  // aligned words
  logic [15:0] aligned [16];
  logic [15:0] marker_lanes;
  logic [15:0] reference_word;
  logic [15:0] agreeing_lanes;
  logic [7:0]  peer_slot_q;
  logic        marker_q;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      aligned[l] = window[l][lane_delay_q[l]];
      marker_lanes[l] = (aligned[l] == MARKER) || !lane_enable_q[l];
    end
  end

  assign reference_word = aligned[reference_lane_q];

  // training mark
  // a codeword is training only with the marker in word 0 and the same word 2 on every
  // enabled lane, so the mark comes with word 2, beside the flags
  always_comb begin
    for (int l = 0; l < 16; l++)
      agreeing_lanes[l] = (aligned[l] == reference_word) || !lane_enable_q[l];
  end

  always_ff @(posedge core_clk) begin
    if (streaming && (word_position_q == 2'd0))
      marker_q <= &marker_lanes;
  end

  // a codeword cut by a restart or a receive reset is finished with filler words, because the
  // decoder takes whole codewords only
  logic [1:0] tail_count_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      tail_count_q <= 2'd0;
    else if (streaming)
      tail_count_q <= 2'd3 - word_position_q;
    else if (tail_count_q != 2'd0)
      tail_count_q <= tail_count_q - 2'd1;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_first <= 1'b0;
      rd_train <= 1'b0;
    end else begin
      rd_valid <= streaming || (tail_count_q != 2'd0);
      rd_first <= streaming && (word_position_q == 2'd0);
      rd_train <= streaming && (word_position_q == 2'd2) && marker_q && (&agreeing_lanes);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 16; l++)
      rd_data[16 * l +: 16] <= aligned[l];
    if (streaming && (word_position_q == 2'd0))
      rd_slot <= slot_count_q;
    if (streaming && (word_position_q == 2'd1))
      peer_slot_q <= reference_word[7:0];
    if (streaming && (word_position_q == 2'd2)) begin
      rd_peer_slot <= peer_slot_q;
      rd_peer_flags <= reference_word[2:0];
    end
  end

  // lock outputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lk_rx_lock <= 1'b0;
      lk_rx_ready <= 1'b0;
    end else begin
      lk_rx_lock <= running;
      lk_rx_ready <= ready_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    lk_rx_ready_slot <= ready_slot_q;
  end

endmodule
