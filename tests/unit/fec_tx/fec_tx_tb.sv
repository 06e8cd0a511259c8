module fec_tx_tb;

  localparam int LATENCY = 2;
  localparam int SLOTS = 2000;
  localparam int RESET_AT_SLOT = 700;
  localparam int RING = 64;
  localparam int REPORT_LIMIT = 20;

  typedef struct packed {
    int           start;
    logic         train;
    logic [7:0]   slot;
    logic [2:0]   flags;
    logic [1023:0] bytes;
  } codeword_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // ports of the partition
  logic         lk_tx_valid = 1'b0;
  logic         lk_tx_first = 1'b0;
  logic         lk_tx_train = 1'b0;
  logic [7:0]   lk_tx_slot = '0;
  logic [2:0]   lk_tx_flags = '0;
  logic [239:0] lk_tx_data = '0;
  logic [15:0]  cfg_lane_en = 16'hFFFF;

  // input registers as the partition has them
  logic         tx_valid;
  logic         tx_first;
  logic         tx_train;
  logic [7:0]   tx_slot;
  logic [2:0]   tx_flags;
  logic [239:0] tx_data;
  logic [15:0]  lane_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
    end else begin
      tx_valid <= lk_tx_valid;
      tx_first <= lk_tx_first;
    end
    tx_train <= lk_tx_train;
    tx_slot <= lk_tx_slot;
    tx_flags <= lk_tx_flags;
    tx_data <= lk_tx_data;
    lane_en <= cfg_lane_en;
  end

  // units under test
  logic [3:0]   word_select;
  logic         slot_train;
  logic [7:0]   slot_number;
  logic [2:0]   slot_flags;
  logic [31:0]  crc_value;
  logic [31:0]  parity;
  logic [255:0] phy_tx_data;

  fec_tx_crc u_tx_crc (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (tx_valid),
    .in_first    (tx_first),
    .in_train    (tx_train),
    .in_slot     (tx_slot),
    .in_flags    (tx_flags),
    .in_data     (tx_data),
    .word_select (word_select),
    .slot_train  (slot_train),
    .slot_number (slot_number),
    .slot_flags  (slot_flags),
    .crc_value   (crc_value)
  );

  fec_rs_enc u_rs_enc (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tx_valid),
    .in_first  (tx_first),
    .in_data   (tx_data),
    .crc_value (crc_value),
    .parity    (parity)
  );

  fec_tx_lanes u_tx_lanes (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_lane_en (lane_en),
    .in_data     (tx_data),
    .word_select (word_select),
    .slot_train  (slot_train),
    .slot_number (slot_number),
    .slot_flags  (slot_flags),
    .crc_value   (crc_value),
    .parity      (parity),
    .phy_tx_data (phy_tx_data)
  );

  // random numbers, the same in every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // reference field arithmetic
  function automatic logic [7:0] field_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    logic [7:0] term;
    result = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        result = result ^ term;
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return result;
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent; i++)
      value = field_multiply(value, 8'h02);
    return value;
  endfunction

  // generator coefficients, index 4 the leading one
  function automatic logic [4:0][7:0] generator_poly();
    logic [4:0][7:0] poly;
    logic [7:0] root;
    poly = '0;
    poly[0] = 8'h01;
    for (int i = 0; i < 4; i++) begin
      root = alpha_power(i);
      for (int k = 4; k > 0; k--)
        poly[k] = poly[k-1] ^ field_multiply(poly[k], root);
      poly[0] = field_multiply(poly[0], root);
    end
    return poly;
  endfunction

  // reference crc, one byte at a time, msb first
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    logic feedback;
    next = crc;
    for (int b = 7; b >= 0; b--) begin
      feedback = next[31] ^ value[b];
      next = {next[30:0], 1'b0};
      if (feedback)
        next = next ^ 32'h04C11DB7;
    end
    return next;
  endfunction

  function automatic logic [31:0] reference_crc(input logic [1023:0] bytes, input logic [7:0] slot);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF ^ {24'd0, slot};
    for (int b = 0; b < 120; b++)
      crc = crc_byte(crc, bytes[8*b +: 8]);
    return crc;
  endfunction

  // reference encoder, systematic division by g(x)
  function automatic logic [31:0] reference_parity(input logic [1023:0] bytes);
    logic [4:0][7:0] generator;
    logic [3:0][7:0] remainder;
    logic [7:0] feedback;
    generator = generator_poly();
    remainder = '0;
    for (int b = 0; b < 124; b++) begin
      feedback = bytes[8*b +: 8] ^ remainder[3];
      for (int k = 3; k > 0; k--)
        remainder[k] = remainder[k-1] ^ field_multiply(feedback, generator[k]);
      remainder[0] = field_multiply(feedback, generator[0]);
    end
    return {remainder[3], remainder[2], remainder[1], remainder[0]};
  endfunction

  function automatic logic [7:0] syndrome(input logic [1023:0] bytes, input int index);
    logic [7:0] root;
    logic [7:0] sum;
    root = alpha_power(index);
    sum = 8'h00;
    for (int b = 0; b < 128; b++)
      sum = field_multiply(sum, root) ^ bytes[8*b +: 8];
    return sum;
  endfunction

  function automatic logic [255:0] lane_format(input logic [1023:0] bytes, input int cycle);
    logic [255:0] word;
    for (int l = 0; l < 16; l++) begin
      word[16*l +: 8] = bytes[8*(32*cycle + l) +: 8];
      word[16*l + 8 +: 8] = bytes[8*(32*cycle + 16 + l) +: 8];
    end
    return word;
  endfunction

  function automatic logic [255:0] training_format(input logic [7:0] slot, input logic [2:0] flags, input int cycle);
    logic [15:0] lane;
    case (cycle)
      0:       lane = 16'hB38F;
      1:       lane = {8'h00, slot};
      2:       lane = {13'd0, flags};
      default: lane = {8'h00, ~slot};
    endcase
    return {16{lane}};
  endfunction

  function automatic logic [255:0] lane_mask(input logic [15:0] enables);
    logic [255:0] mask;
    for (int l = 0; l < 16; l++)
      mask[16*l +: 16] = {16{enables[l]}};
    return mask;
  endfunction

  // results
  int passed = 0;
  int failed = 0;
  int data_checked = 0;
  int syndrome_checked = 0;
  int train_checked = 0;
  int partial_checked = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT)
        $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // expected words, indexed by the edge that loads them
  int           edge_count = 0;
  logic [255:0] expected_word [RING];
  bit           expected_set [RING];
  logic [15:0]  mask_at [RING];
  codeword_t    pending [$];
  logic [255:0] received [4];

  always_ff @(posedge clk)
    edge_count <= edge_count + 1;

  // compare every output word, then every whole codeword
  always @(posedge clk) begin
    int loaded;
    logic [255:0] expected;
    logic [255:0] mask;
    codeword_t codeword;
    int cycle;
    mask_at[edge_count % RING] = lane_en;
    loaded = edge_count - 1;
    if (loaded >= 0) begin
      mask = lane_mask(mask_at[loaded % RING]);
      expected = expected_set[loaded % RING] ? (expected_word[loaded % RING] & mask) : '0;
      check(phy_tx_data === expected, $sformatf("edge %0d word %h, expected %h", loaded, phy_tx_data, expected));
      expected_set[loaded % RING] = 1'b0;
      if (pending.size() > 0) begin
        codeword = pending[0];
        cycle = loaded - codeword.start;
        if (cycle >= 0 && cycle < 4)
          received[cycle] = phy_tx_data;
        if (cycle == 3) begin
          check_codeword(codeword, loaded);
          void'(pending.pop_front());
        end
      end
    end
  end

  task automatic check_codeword(input codeword_t codeword, input int loaded);
    logic [1023:0] bytes;
    logic [15:0] enables;
    logic [15:0] all_enables;
    logic [255:0] mask;
    bit lanes_ok;
    all_enables = 16'hFFFF;
    lanes_ok = 1'b1;
    bytes = '0;
    for (int c = 0; c < 4; c++) begin
      enables = mask_at[(codeword.start + c) % RING];
      all_enables = all_enables & enables;
      mask = lane_mask(enables);
      if (codeword.train) begin
        if ((received[c] & ~mask) != '0)
          lanes_ok = 1'b0;
        if ((received[c] & mask) != (training_format(codeword.slot, codeword.flags, c) & mask))
          lanes_ok = 1'b0;
      end else begin
        for (int l = 0; l < 16; l++) begin
          bytes[8*(32*c + l) +: 8] = received[c][16*l +: 8];
          bytes[8*(32*c + 16 + l) +: 8] = received[c][16*l + 8 +: 8];
          if (!enables[l] && received[c][16*l +: 16] != 16'h0000)
            lanes_ok = 1'b0;
          if (enables[l] && received[c][16*l +: 8] != codeword.bytes[8*(32*c + l) +: 8])
            lanes_ok = 1'b0;
          if (enables[l] && received[c][16*l + 8 +: 8] != codeword.bytes[8*(32*c + 16 + l) +: 8])
            lanes_ok = 1'b0;
        end
      end
    end
    if (codeword.train) begin
      check(lanes_ok, $sformatf("training codeword ending at edge %0d, slot %0d", loaded, codeword.slot));
      train_checked++;
    end else if (all_enables != 16'hFFFF) begin
      check(lanes_ok, $sformatf("codeword ending at edge %0d with lanes %h", loaded, all_enables));
      partial_checked++;
    end else begin
      check(lanes_ok, $sformatf("codeword ending at edge %0d, lanes", loaded));
      check(bytes[959:0] == codeword.bytes[959:0], $sformatf("codeword ending at edge %0d, data bytes", loaded));
      check({bytes[967:960], bytes[975:968], bytes[983:976], bytes[991:984]} == reference_crc(codeword.bytes, codeword.slot),
            $sformatf("codeword ending at edge %0d, crc", loaded));
      check({bytes[999:992], bytes[1007:1000], bytes[1015:1008], bytes[1023:1016]} == reference_parity(codeword.bytes),
            $sformatf("codeword ending at edge %0d, parity", loaded));
      for (int j = 0; j < 4; j++)
        check(syndrome(bytes, j) == 8'h00, $sformatf("codeword ending at edge %0d, syndrome %0d", loaded, j));
      data_checked++;
      syndrome_checked++;
    end
  endtask

  // one slot, driven between edges so the input registers take it cleanly
  task automatic send_slot(input logic [7:0] slot, input bit train);
    codeword_t codeword;
    logic [239:0] slice [4];
    logic [31:0] crc;
    logic [31:0] parity_ref;
    int choice;
    choice = int'(random32() % 16);
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 7; w++)
        slice[k][32*w +: 32] = random32();
      slice[k][239:224] = 16'(random32());
      if (choice == 0)
        slice[k] = '0;
      if (choice == 1)
        slice[k] = '1;
    end
    codeword.train = train;
    codeword.slot = slot;
    codeword.flags = 3'(random32());
    codeword.bytes = '0;
    for (int k = 0; k < 4; k++)
      codeword.bytes[240*k +: 240] = slice[k];
    crc = reference_crc(codeword.bytes, slot);
    codeword.bytes[991:960] = {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
    parity_ref = reference_parity(codeword.bytes);
    codeword.bytes[1023:992] = {parity_ref[7:0], parity_ref[15:8], parity_ref[23:16], parity_ref[31:24]};

    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      if (k == 0) begin
        codeword.start = edge_count + LATENCY;
        for (int c = 0; c < 4; c++) begin
          expected_word[(codeword.start + c) % RING] = train ? training_format(slot, codeword.flags, c) : lane_format(codeword.bytes, c);
          expected_set[(codeword.start + c) % RING] = 1'b1;
        end
        pending.push_back(codeword);
        if (random32() % 8 == 0)
          cfg_lane_en = (random32() % 3 == 0) ? 16'hFFFF : 16'(random32());
        else if (random32() % 2 == 0)
          cfg_lane_en = 16'hFFFF;
      end
      lk_tx_valid = 1'b1;
      lk_tx_first = (k == 0);
      lk_tx_data = slice[k];
      if (k == 0) begin
        lk_tx_train = train;
        lk_tx_slot = slot;
        lk_tx_flags = codeword.flags;
      end else begin
        lk_tx_train = 1'(random32());
        lk_tx_slot = 8'(random32());
        lk_tx_flags = 3'(random32());
      end
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      lk_tx_valid = 1'b0;
      lk_tx_first = 1'b0;
      lk_tx_data = 240'({8{random32()}});
    end
  endtask

  // words not yet loaded when the reset is taken are lost
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    lk_tx_valid = 1'b0;
    lk_tx_first = 1'b0;
    for (int i = 0; i <= LATENCY + 8; i++)
      expected_set[(edge_count + i) % RING] = 1'b0;
    while (pending.size() > 0 && pending[pending.size() - 1].start + 3 >= edge_count)
      void'(pending.pop_back());
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic self_test();
    logic [31:0] crc;
    logic [71:0] digits;
    digits = "123456789";
    crc = 32'hFFFFFFFF;
    for (int i = 8; i >= 0; i--)
      crc = crc_byte(crc, digits[8*i +: 8]);
    check(crc == 32'h0376E6E7, $sformatf("reference crc of 123456789 is %h", crc));
    check(generator_poly() == {8'h01, 8'h0F, 8'h36, 8'h78, 8'h40}, "reference generator");
  endtask

  initial begin
    logic [7:0] slot;
    int seed;
    int train_run;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    for (int i = 0; i < RING; i++)
      expected_set[i] = 1'b0;
    self_test();

    // reset, then zeros until the first slot
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    idle(6);

    slot = 8'(random32());
    train_run = 3;
    for (int n = 0; n < SLOTS; n++) begin
      if (n == RESET_AT_SLOT) begin
        apply_reset(4);
        idle(3);
      end
      if (train_run == 0 && random32() % 40 == 0)
        train_run = 1 + int'(random32() % 4);
      send_slot(slot, train_run > 0);
      if (train_run > 0)
        train_run--;
      slot = slot + 8'd1;
    end
    idle(LATENCY + 8);

    check(pending.size() == 0, $sformatf("%0d codewords never seen", pending.size()));
    $display("codewords: %0d data with all lanes, %0d data with lanes disabled, %0d training",
             data_checked, partial_checked, train_checked);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "fec_tx unit testbench failed");
    $finish;
  end

endmodule
