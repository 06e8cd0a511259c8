module fec_correct #(
  parameter int SEARCH_WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             rd_valid,
  input  logic             rd_first,
  input  logic [255:0]     rd_data,
  input  logic [7:0]       rd_slot,
  input  logic             rd_train,
  input  logic [7:0]       rd_peer_slot,
  input  logic [2:0]       rd_peer_flags,
  input  logic             srch_valid,
  input  logic [1:0]       srch_count,
  input  logic             srch_uncorrectable,
  input  logic [1:0][6:0]  srch_position,
  input  logic [1:0][7:0]  srch_value,
  input  logic [1:0][31:0] srch_weight,
  output logic [239:0]     lk_rx_data,
  output logic             lk_rx_valid,
  output logic             lk_rx_first,
  output logic [3:0]       lk_rx_status,
  output logic             lk_rx_train,
  output logic [7:0]       lk_rx_peer_slot,
  output logic [2:0]       lk_rx_peer_flags
);

  // the search result comes this many cycles after word 0
  localparam int RESULT_CYCLE = 12 + 128 / SEARCH_WIDTH;
  localparam int STAGES = RESULT_CYCLE + 1;
  localparam int CRC_TAP = RESULT_CYCLE - 5;
  localparam int LINES = 4;
  localparam int LINE_STAGES = (STAGES - 2) / LINES + 1;
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 64;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  typedef logic [GROUP_BITS-1:0] group_mask_t;
  typedef group_mask_t [31:0] group_matrix_t;
  typedef logic [31:0][31:0] crc_matrix_t;

  // bit offset of byte column c (0 to 31) in a lane word
  function automatic int column_offset(input int column);
    return (column < 16) ? 16 * column : 16 * (column - 16) + 8;
  endfunction

  function automatic logic [31:0] crc_times_x(input logic [31:0] value);
    return {value[30:0], 1'b0} ^ (value[31] ? CRC_POLY : 32'd0);
  endfunction

  function automatic logic [31:0] crc_x_power(input int exponent);
    logic [31:0] value;
    value = 32'd1;
    for (int n = 0; n < exponent; n++)
      value = crc_times_x(value);
    return value;
  endfunction

  // x^(8(31-c)+32) for byte column c of a word
  function automatic logic [31:0][31:0] column_weight();
    logic [31:0][31:0] weight;
    logic [31:0] value;
    value = crc_x_power(32);
    for (int column = 31; column >= 0; column--) begin
      weight[column] = value;
      for (int n = 0; n < 8; n++)
        value = crc_times_x(value);
    end
    return weight;
  endfunction

  localparam logic [31:0][31:0] COLUMN_WEIGHT = column_weight();

  function automatic logic [31:0] crc_mul_byte(input logic [7:0] value, input logic [31:0] weight);
    logic [7:0][31:0] term;
    logic [31:0]      shifted;
    logic [31:0]      result;
    shifted = weight;
    for (int b = 0; b < 8; b++) begin
      term[b] = value[b] ? shifted : 32'd0;
      shifted = crc_times_x(shifted);
    end
    result = term[0] ^ term[1] ^ term[2] ^ term[3] ^ term[4] ^ term[5] ^ term[6] ^ term[7];
    return result;
  endfunction

  // check value over bytes 0 to 123, parity read as zero
  function automatic group_matrix_t group_matrix(input int group);
    group_matrix_t matrix;
    logic [31:0] weight;
    int lane;
    int column;
    for (int q = 0; q < GROUP_BITS; q++) begin
      lane = 4 * group + q / 16;
      column = (q % 16 < 8) ? lane : lane + 16;
      weight = COLUMN_WEIGHT[column];
      for (int n = 0; n < q % 8; n++)
        weight = crc_times_x(weight);
      for (int i = 0; i < 32; i++)
        matrix[i][q] = weight[i];
    end
    return matrix;
  endfunction

  // parity bytes of word 3 lie in the last group
  function automatic group_mask_t parity_mask(input int group);
    group_mask_t mask;
    mask = '1;
    for (int column = 28; column < 32; column++) begin
      if (column_offset(column) / GROUP_BITS == group)
        mask[column_offset(column) % GROUP_BITS +: 8] = 8'h00;
    end
    return mask;
  endfunction

  function automatic crc_matrix_t shift_matrix(input int exponent);
    crc_matrix_t matrix;
    logic [31:0] weight;
    weight = crc_x_power(exponent);
    for (int k = 0; k < 32; k++) begin
      for (int i = 0; i < 32; i++)
        matrix[i][k] = weight[i];
      weight = crc_times_x(weight);
    end
    return matrix;
  endfunction

  localparam crc_matrix_t WORD_SHIFT = shift_matrix(256);
  localparam crc_matrix_t SEED_SHIFT = shift_matrix(1024);

  // word position and the fields carried with each codeword
  logic [1:0]   word_count;
  logic [1:0]   entry_index;
  logic [7:0]   held_slot;
  logic         held_train;
  logic [7:0]   held_peer_slot;
  logic [2:0]   held_peer_flags;
  logic [255:0] entry_data;

  assign entry_index = rd_first ? 2'd0 : word_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_count <= 2'd0;
    else if (rd_valid)
      word_count <= entry_index + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rd_valid && rd_first)
      held_slot <= rd_slot;
    // the training mark comes with word 2, once the deskew has compared the flags of every lane
    if (rd_valid && entry_index == 2'd2) begin
      held_train <= rd_train;
      held_peer_slot <= rd_peer_slot;
      held_peer_flags <= rd_peer_flags;
    end
  end

  // parity bytes 124 to 127 are not needed past the syndromes, so word 3
  // carries the slot, train and peer fields in their place
  always_comb begin
    entry_data = rd_data;
    if (entry_index == 2'd3) begin
      entry_data[column_offset(28) +: 8] = held_slot;
      entry_data[column_offset(29) +: 8] = held_peer_slot;
      entry_data[column_offset(30) +: 8] = {4'd0, held_train, held_peer_flags};
      entry_data[column_offset(31) +: 8] = 8'h00;
    end
  end

  // codeword delay line
  // the words of the first STAGES-1 cycles rotate over four lines, so a line's clock
  // runs one cycle in four; the last stage is a plain register
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0][1:0] stage_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], rd_valid};
  end

  always_ff @(posedge clk)
    stage_index <= {stage_index[STAGES-2:0], entry_index};

  // line select, one-hot
  // it has no reset, because a line must move on in every cycle, reset or not, for the
  // taps to find their words; any other value becomes one-hot at the next edge
  logic [LINES-1:0] line_select;
  logic [2:0]       select_count;
  logic             select_valid;

  always_comb begin
    select_count = 3'd0;
    for (int line = 0; line < LINES; line++)
      select_count = select_count + 3'(line_select[line]);
  end

  assign select_valid = select_count == 3'd1;

  always_ff @(posedge clk) begin
    if (select_valid)
      line_select <= {line_select[LINES-2:0], line_select[LINES-1]};
    else
      line_select <= LINES'(1);
  end

  // the kit's flip-flops have an inverted output only, so every other stage of a line
  // holds its word inverted and the line needs no inverters
  logic [LINES-1:0][LINE_STAGES-1:0][255:0] line_data;

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic line_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_select[line]),
      .test_enable (scan_en),
      .gclk        (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_data[line][0] <= entry_data;
      for (int s = 1; s < LINE_STAGES; s++)
        line_data[line][s] <= ~line_data[line][s-1];
    end
  end

  // the word that entered delay + 1 edges ago, from the line that took it
  function automatic logic [255:0] delayed_word(input logic [LINES-1:0] select,
                                                input logic [LINES-1:0][LINE_STAGES-1:0][255:0] lines,
                                                input int delay);
    logic [255:0] word;
    int           stage;
    stage = delay / LINES;
    word = '0;
    for (int line = 0; line < LINES; line++) begin
      if (select[(line + delay + 1) % LINES])
        word = word | lines[line][stage];
    end
    return (stage % 2 == 1) ? ~word : word;
  endfunction

  logic [255:0] tap_word;
  logic [255:0] seed_word;
  logic [255:0] side_word;
  logic [255:0] line_end_word;
  logic [255:0] last_word;

  assign tap_word = delayed_word(line_select, line_data, CRC_TAP);
  assign seed_word = delayed_word(line_select, line_data, CRC_TAP + 1);
  assign side_word = delayed_word(line_select, line_data, STAGES - 4);
  assign line_end_word = delayed_word(line_select, line_data, STAGES - 2);

  always_ff @(posedge clk)
    last_word <= line_end_word;

  // crc of the received bytes 0 to 123 with the parity read as zero, which
  // leaves zero when the crc matches; final in the cycle after the result
  logic [GROUPS-1:0][31:0] crc_group;
  logic [1:0]              crc_index;
  logic [31:0]             crc_sum;
  logic [31:0]             crc_carried;
  logic [31:0]             crc_seed;
  logic [31:0]             crc_start;
  logic [31:0]             crc_value;

  for (genvar group = 0; group < GROUPS; group++) begin : g_crc
    localparam group_matrix_t MATRIX = group_matrix(group);
    localparam group_mask_t PARITY_MASK = parity_mask(group);

    logic [GROUP_BITS-1:0] lanes;
    logic [31:0]           sum;

    always_comb begin
      lanes = tap_word[GROUP_BITS*group +: GROUP_BITS];
      if (stage_index[CRC_TAP] == 2'd3)
        lanes = lanes & PARITY_MASK;
      for (int i = 0; i < 32; i++)
        sum[i] = ^(lanes & MATRIX[i]);
    end

    always_ff @(posedge clk)
      crc_group[group] <= sum;
  end

  always_ff @(posedge clk)
    crc_index <= stage_index[CRC_TAP];

  // the seed is added with word 3, whose side field holds the slot
  assign crc_start = {24'hFFFFFF, ~seed_word[column_offset(28) +: 8]};

  always_comb begin
    crc_sum = crc_group[0] ^ crc_group[1] ^ crc_group[2] ^ crc_group[3];
    for (int i = 0; i < 32; i++) begin
      crc_carried[i] = (crc_index != 2'd0) & ^(crc_value & WORD_SHIFT[i]);
      crc_seed[i] = (crc_index == 2'd3) & ^(crc_start & SEED_SHIFT[i]);
    end
  end

  always_ff @(posedge clk)
    crc_value <= crc_carried ^ crc_sum ^ crc_seed;

  // search result held for the four words
  logic [1:0]       result_count;
  logic             result_uncorrectable;
  logic [1:0]       correct_enable;
  logic [1:0][1:0]  correct_word;
  logic [1:0][7:0]  correct_value;
  logic [1:0][31:0] column_hit;
  logic [1:0][31:0] crc_fix;

  always_ff @(posedge clk) begin
    if (srch_valid) begin
      result_count <= srch_count;
      result_uncorrectable <= srch_uncorrectable;
      correct_value <= srch_value;
      for (int k = 0; k < 2; k++) begin
        correct_enable[k] <= srch_count > 2'(k);
        correct_word[k] <= srch_position[k][6:5];
        crc_fix[k] <= crc_mul_byte(srch_value[k], srch_weight[k]);
        for (int column = 0; column < 32; column++)
          column_hit[k][column] <= srch_position[k][4:0] == 5'(column);
      end
    end
  end

  // word selects for the word that enters the last stage next
  logic [1:0] word_hit;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (srch_valid)
        word_hit[k] <= (srch_count > 2'(k)) & (srch_position[k][6:5] == 2'd0);
      else
        word_hit[k] <= correct_enable[k] & (correct_word[k] == stage_index[STAGES-2]);
    end
  end

  // corrected word and the tail of the one before
  logic [31:0][7:0] corrected;
  logic [5:0][7:0]  tail;
  logic [37:0][7:0] window;

  always_comb begin
    for (int column = 0; column < 32; column++) begin
      corrected[column] = last_word[column_offset(column) +: 8];
      for (int k = 0; k < 2; k++) begin
        if (column_hit[k][column] && word_hit[k])
          corrected[column] = corrected[column] ^ correct_value[k];
      end
    end
  end

  always_ff @(posedge clk)
    tail <= corrected[31:26];

  assign window = {corrected, tail};

  // crc status of the corrected bytes, the errors added through their weights
  logic [31:0] crc_fixed;
  logic        crc_error;

  assign crc_fixed = crc_value ^ crc_fix[0] ^ crc_fix[1];
  assign crc_error = |crc_fixed;

  // slice k is the last 2k bytes of word k-1 and the first 30-2k of word k
  logic [29:0][3:0] phase;
  logic [239:0]     slice;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 30; n++)
      phase[n] <= 4'b0001 << stage_index[STAGES-2];
  end

  always_comb begin
    slice = '0;
    for (int n = 0; n < 30; n++) begin
      for (int k = 0; k < 4; k++) begin
        if (phase[n][k])
          slice[8*n +: 8] = window[n - 2 * k + 6];
      end
    end
  end

  // partition outputs, side fields from word 3 three stages back
  logic         out_first;
  logic [239:0] data_n;
  logic         valid_n;
  logic         first_n;
  logic [3:0]   status_n;
  logic         train_n;
  logic [7:0]   peer_slot_n;
  logic [2:0]   peer_flags_n;

  assign out_first = stage_valid[STAGES-1] & (stage_index[STAGES-1] == 2'd0);

  // the output registers hold the complement, so the ports hang straight on
  // the flip-flops' inverted outputs with no gate in the way
  always_ff @(posedge clk)
    data_n <= ~slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_n <= 1'b1;
      first_n <= 1'b1;
      status_n <= '1;
      train_n <= 1'b1;
      peer_slot_n <= '1;
      peer_flags_n <= '1;
    end else begin
      valid_n <= ~stage_valid[STAGES-1];
      first_n <= ~out_first;
      if (out_first) begin
        status_n <= ~{crc_error, result_uncorrectable, result_count};
        train_n <= ~side_word[column_offset(30) + 3];
        peer_slot_n <= ~side_word[column_offset(29) +: 8];
        peer_flags_n <= ~side_word[column_offset(30) +: 3];
      end
    end
  end

  assign lk_rx_data = ~data_n;
  assign lk_rx_valid = ~valid_n;
  assign lk_rx_first = ~first_n;
  assign lk_rx_status = ~status_n;
  assign lk_rx_train = ~train_n;
  assign lk_rx_peer_slot = ~peer_slot_n;
  assign lk_rx_peer_flags = ~peer_flags_n;

endmodule
