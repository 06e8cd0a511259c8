module tb_fec_decoder;

  parameter int SEARCH_WIDTH = 32;
  parameter int CODEWORDS = 3000;

  localparam int TRAINING = 2048;
  localparam int WORDS = CODEWORDS + TRAINING;

  localparam int HALF_PERIOD = 500;
  localparam int LATENCY = 14 + 128 / SEARCH_WIDTH;
  localparam int STEADY_FIRST = 300;
  localparam int STEADY_LAST = 2600;
  localparam int REPORT_LIMIT = 10;

  typedef enum int {
    KIND_CLEAN,
    KIND_ONE,
    KIND_TWO,
    KIND_LANE,
    KIND_TAIL,
    KIND_THREE,
    KIND_FOUR,
    KIND_CRC,
    KIND_SLOT,
    KIND_TRAIN,
    KIND_MARKER,
    KINDS
  } kind_t;

  typedef logic [127:0][7:0] codeword_t;

  typedef struct packed {
    logic [3:0][7:0] syndrome;
    logic [4:0][7:0] lambda;
    logic [2:0]      length;
    logic [1:0]      count;
    logic            uncorrectable;
    logic            crc_error;
    logic [1:0][6:0] position;
    logic [1:0][7:0] value;
    codeword_t       corrected;
  } decode_t;

  // reference field and code arithmetic
  function automatic logic [7:0] field_mul(input logic [7:0] a, input logic [7:0] b);
    logic [15:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ (16'(a) << i);
    end
    for (int i = 15; i >= 8; i--) begin
      if (product[i])
        product = product ^ (16'h011D << (i - 8));
    end
    return product[7:0];
  endfunction

  function automatic logic [7:0] field_pow(input logic [7:0] base, input int exponent);
    logic [7:0] result;
    int e;
    e = exponent % 255;
    if (e < 0)
      e = e + 255;
    result = 8'h01;
    for (int i = 0; i < e; i++)
      result = field_mul(result, base);
    return result;
  endfunction

  function automatic logic [7:0] field_inv(input logic [7:0] a);
    return field_pow(a, 254);
  endfunction

  function automatic logic [31:0] crc32(input codeword_t bytes, input logic [7:0] slot);
    logic [31:0] state;
    logic        feedback;
    state = 32'hFFFFFFFF ^ {24'd0, slot};
    for (int b = 0; b < 120; b++) begin
      for (int i = 7; i >= 0; i--) begin
        feedback = state[31] ^ bytes[b][i];
        state = {state[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'd0);
      end
    end
    return state;
  endfunction

  // parity is the remainder of m(x) x^4 by the generator
  function automatic codeword_t rs_encode(input codeword_t message);
    logic [4:0][7:0] generator;
    logic [3:0][7:0] remainder;
    logic [7:0]      feedback;
    codeword_t       word;
    generator = '0;
    generator[0] = 8'h01;
    for (int j = 0; j < 4; j++) begin
      for (int k = 4; k > 0; k--)
        generator[k] = generator[k-1] ^ field_mul(generator[k], field_pow(8'h02, j));
      generator[0] = field_mul(generator[0], field_pow(8'h02, j));
    end
    remainder = '0;
    for (int b = 0; b < 124; b++) begin
      feedback = message[b] ^ remainder[3];
      for (int k = 3; k > 0; k--)
        remainder[k] = remainder[k-1] ^ field_mul(feedback, generator[k]);
      remainder[0] = field_mul(feedback, generator[0]);
    end
    word = message;
    for (int k = 0; k < 4; k++)
      word[127-k] = remainder[k];
    return word;
  endfunction

  // textbook berlekamp-massey, chien search and forney
  function automatic decode_t reference_decode(input codeword_t received, input logic [7:0] slot);
    decode_t         result;
    logic [4:0][7:0] connection;
    logic [4:0][7:0] previous;
    logic [4:0][7:0] saved;
    logic [3:0][7:0] evaluator;
    logic [7:0]      discrepancy;
    logic [7:0]      previous_discrepancy;
    logic [7:0]      scale;
    logic [7:0]      point;
    logic [7:0]      sum;
    logic [7:0]      derivative;
    logic [31:0]     crc;
    int              length;
    int              shift;
    int              roots;
    int              root_position [4];

    result = '0;
    for (int j = 0; j < 4; j++) begin
      sum = 8'h00;
      for (int b = 0; b < 128; b++)
        sum = field_mul(sum, field_pow(8'h02, j)) ^ received[b];
      result.syndrome[j] = sum;
    end

    connection = '0;
    connection[0] = 8'h01;
    previous = connection;
    previous_discrepancy = 8'h01;
    length = 0;
    shift = 1;
    for (int n = 0; n < 4; n++) begin
      discrepancy = result.syndrome[n];
      for (int i = 1; i <= length; i++)
        discrepancy = discrepancy ^ field_mul(connection[i], result.syndrome[n-i]);
      if (discrepancy == 8'h00) begin
        shift = shift + 1;
      end else begin
        saved = connection;
        scale = field_mul(discrepancy, field_inv(previous_discrepancy));
        for (int i = 0; i + shift < 5; i++)
          connection[i+shift] = connection[i+shift] ^ field_mul(scale, previous[i]);
        if (2 * length <= n) begin
          length = n + 1 - length;
          previous = saved;
          previous_discrepancy = discrepancy;
          shift = 1;
        end else begin
          shift = shift + 1;
        end
      end
    end
    result.lambda = connection;
    result.length = 3'(length);

    roots = 0;
    for (int b = 0; b < 128; b++) begin
      point = field_pow(8'h02, b - 127);
      sum = 8'h00;
      for (int i = 4; i >= 0; i--)
        sum = field_mul(sum, point) ^ connection[i];
      if (sum == 8'h00) begin
        if (roots < 4)
          root_position[roots] = b;
        roots = roots + 1;
      end
    end

    result.corrected = received;
    result.uncorrectable = (length > 2) || (roots != length);
    if (!result.uncorrectable) begin
      result.count = 2'(length);
      for (int k = 0; k <= 3; k++) begin
        evaluator[k] = 8'h00;
        for (int i = 0; i <= k; i++)
          evaluator[k] = evaluator[k] ^ field_mul(result.syndrome[i], connection[k-i]);
      end
      for (int r = 0; r < roots; r++) begin
        point = field_pow(8'h02, root_position[r] - 127);
        sum = 8'h00;
        for (int k = 3; k >= 0; k--)
          sum = field_mul(sum, point) ^ evaluator[k];
        derivative = connection[1] ^ field_mul(connection[3], field_mul(point, point));
        result.position[r] = 7'(root_position[r]);
        result.value[r] = field_mul(field_mul(field_inv(point), sum), field_inv(derivative));
        result.corrected[root_position[r]] = result.corrected[root_position[r]] ^ result.value[r];
      end
    end

    crc = crc32(result.corrected, slot);
    result.crc_error = crc != {result.corrected[120], result.corrected[121], result.corrected[122], result.corrected[123]};
    return result;
  endfunction

  // crc register change, from zero, for a one in bit 0 of byte b, bytes
  // 124 to 127 taking no part
  function automatic logic [31:0] crc_weight(input int position);
    logic [31:0] state;
    logic        feedback;
    logic [7:0]  data;
    state = '0;
    for (int b = 0; b < 128; b++) begin
      data = (b == position && b < 124) ? 8'h01 : 8'h00;
      for (int i = 7; i >= 0; i--) begin
        feedback = state[31] ^ data[i];
        state = {state[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'd0);
      end
    end
    return state;
  endfunction

  function automatic logic [255:0] lane_word(input codeword_t word, input int index);
    logic [255:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      data[16*lane +: 8] = word[32*index + lane];
      data[16*lane + 8 +: 8] = word[32*index + 16 + lane];
    end
    return data;
  endfunction

  function automatic logic [239:0] data_slice(input codeword_t word, input int index);
    logic [239:0] data;
    for (int j = 0; j < 30; j++)
      data[8*j +: 8] = word[30*index + j];
    return data;
  endfunction

  function automatic logic [7:0] random_byte(input bit nonzero);
    logic [7:0] value;
    value = 8'($urandom_range(255, nonzero ? 1 : 0));
    return value;
  endfunction

  // clock and device under test
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic            rd_valid = 1'b0;
  logic            rd_first = 1'b0;
  logic [255:0]    rd_data = '0;
  logic [7:0]      rd_slot = '0;
  logic            rd_train = 1'b0;
  logic [7:0]      rd_peer_slot = '0;
  logic [2:0]      rd_peer_flags = '0;
  logic            syn_valid;
  logic [3:0][7:0] syn_value;
  logic            loc_valid;
  logic [2:0][7:0] loc_lambda;
  logic [1:0][7:0] loc_omega;
  logic [2:0]      loc_length;
  logic            srch_valid;
  logic [1:0]      srch_count;
  logic            srch_uncorrectable;
  logic [1:0][6:0] srch_position;
  logic [1:0][7:0] srch_value;
  logic [1:0][31:0] srch_weight;
  logic [239:0]    lk_rx_data;
  logic            lk_rx_valid;
  logic            lk_rx_first;
  logic [3:0]      lk_rx_status;
  logic            lk_rx_train;
  logic [7:0]      lk_rx_peer_slot;
  logic [2:0]      lk_rx_peer_flags;

  fec_syndrome u_syndrome (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_valid),
    .rd_first  (rd_first),
    .rd_data   (rd_data),
    .syn_valid (syn_valid),
    .syn_value (syn_value)
  );

  fec_locator u_locator (
    .clk        (clk),
    .rst_n      (rst_n),
    .syn_valid  (syn_valid),
    .syn_value  (syn_value),
    .loc_valid  (loc_valid),
    .loc_lambda (loc_lambda),
    .loc_omega  (loc_omega),
    .loc_length (loc_length)
  );

  fec_search #(
    .SEARCH_WIDTH (SEARCH_WIDTH)
  ) u_search (
    .clk                (clk),
    .rst_n              (rst_n),
    .loc_valid          (loc_valid),
    .loc_lambda         (loc_lambda),
    .loc_omega          (loc_omega),
    .loc_length         (loc_length),
    .srch_valid         (srch_valid),
    .srch_count         (srch_count),
    .srch_uncorrectable (srch_uncorrectable),
    .srch_position      (srch_position),
    .srch_value         (srch_value),
    .srch_weight        (srch_weight)
  );

  fec_correct #(
    .SEARCH_WIDTH (SEARCH_WIDTH)
  ) u_correct (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .rd_valid           (rd_valid),
    .rd_first           (rd_first),
    .rd_data            (rd_data),
    .rd_slot            (rd_slot),
    .rd_train           (rd_train),
    .rd_peer_slot       (rd_peer_slot),
    .rd_peer_flags      (rd_peer_flags),
    .srch_valid         (srch_valid),
    .srch_count         (srch_count),
    .srch_uncorrectable (srch_uncorrectable),
    .srch_position      (srch_position),
    .srch_value         (srch_value),
    .srch_weight        (srch_weight),
    .lk_rx_data         (lk_rx_data),
    .lk_rx_valid        (lk_rx_valid),
    .lk_rx_first        (lk_rx_first),
    .lk_rx_status       (lk_rx_status),
    .lk_rx_train        (lk_rx_train),
    .lk_rx_peer_slot    (lk_rx_peer_slot),
    .lk_rx_peer_flags   (lk_rx_peer_flags)
  );

  // codewords and what the reference makes of them
  codeword_t  sent [WORDS];
  codeword_t  received [WORDS];
  decode_t    expected [WORDS];
  kind_t      kind [WORDS];
  logic [7:0] slot [WORDS];
  logic       train [WORDS];
  logic [7:0] peer_slot [WORDS];
  logic [2:0] peer_flags [WORDS];
  int         gap [WORDS];
  longint     start_cycle [WORDS];
  bit         bad [WORDS];
  logic [3:0] seen_status [WORDS];
  bit         seen_wrong [WORDS];
  logic [31:0] weight_of [128];
  logic [31:0] seed_effect [256];
  int         reports = 0;
  int         general_failures = 0;

  function automatic void fail(input int id, input string message);
    if (id >= 0 && id < WORDS)
      bad[id] = 1'b1;
    else
      general_failures = general_failures + 1;
    if (reports < REPORT_LIMIT)
      $display("FAIL codeword %0d (kind %0d): %s", id, (id >= 0 && id < WORDS) ? int'(kind[id]) : -1, message);
    reports = reports + 1;
  endfunction

  function automatic kind_t pick_kind();
    int roll;
    roll = $urandom_range(99);
    if (roll < 12) return KIND_CLEAN;
    if (roll < 27) return KIND_ONE;
    if (roll < 42) return KIND_TWO;
    if (roll < 50) return KIND_LANE;
    if (roll < 56) return KIND_TAIL;
    if (roll < 69) return KIND_THREE;
    if (roll < 82) return KIND_FOUR;
    if (roll < 89) return KIND_CRC;
    if (roll < 95) return KIND_SLOT;
    return KIND_TRAIN;
  endfunction

  // distinct positions from first to last
  function automatic codeword_t spread_errors(input codeword_t word, input int errors, input int first, input int last);
    codeword_t result;
    int position [4];
    bit again;
    result = word;
    for (int e = 0; e < errors; e++) begin
      do begin
        position[e] = $urandom_range(last, first);
        again = 1'b0;
        for (int f = 0; f < e; f++)
          again = again | (position[f] == position[e]);
      end while (again);
      result[position[e]] = result[position[e]] ^ random_byte(1'b1);
    end
    return result;
  endfunction

  task automatic build_codewords();
    codeword_t  message;
    logic [31:0] crc;
    logic [7:0] crc_slot;
    int         lane_cycle;
    int         lane;
    for (int id = 0; id < CODEWORDS; id++) begin
      kind[id] = pick_kind();
      slot[id] = random_byte(1'b0);
      train[id] = kind[id] == KIND_TRAIN;
      peer_slot[id] = random_byte(1'b0);
      peer_flags[id] = 3'($urandom_range(7));
      gap[id] = 0;
      if ((id < STEADY_FIRST || id >= STEADY_LAST) && $urandom_range(19) == 0)
        gap[id] = $urandom_range(13, 1);

      message = '0;
      for (int b = 0; b < 120; b++)
        message[b] = random_byte(1'b0);
      crc_slot = (kind[id] == KIND_SLOT) ? slot[id] ^ random_byte(1'b1) : slot[id];
      crc = crc32(message, crc_slot);
      {message[120], message[121], message[122], message[123]} = crc;
      if (kind[id] == KIND_CRC) begin
        lane = 120 + $urandom_range(3);
        message[lane] = message[lane] ^ random_byte(1'b1);
      end
      sent[id] = rs_encode(message);

      received[id] = sent[id];
      case (kind[id])
        KIND_ONE:   received[id] = spread_errors(sent[id], 1, 0, 127);
        KIND_TWO:   received[id] = spread_errors(sent[id], 2, 0, 127);
        KIND_TAIL:  received[id] = spread_errors(sent[id], $urandom_range(2, 1), 116, 127);
        KIND_THREE: received[id] = spread_errors(sent[id], 3, 0, 127);
        KIND_FOUR:  received[id] = spread_errors(sent[id], 4, 0, 127);
        KIND_LANE: begin
          lane_cycle = $urandom_range(3);
          lane = $urandom_range(15);
          received[id][32*lane_cycle + lane] ^= random_byte(1'b1);
          received[id][32*lane_cycle + 16 + lane] ^= random_byte(1'b1);
        end
        default: ;
      endcase
      expected[id] = reference_decode(received[id], slot[id]);
    end
  endtask

  // the reference itself must undo up to two errors
  task automatic check_reference();
    for (int id = 0; id < CODEWORDS; id++) begin
      case (kind[id])
        KIND_CLEAN, KIND_ONE, KIND_TWO, KIND_LANE, KIND_TAIL: begin
          if (expected[id].uncorrectable || expected[id].crc_error || expected[id].corrected != sent[id])
            fail(id, $sformatf("reference did not correct the word: syndromes %h lambda %h length %0d count %0d uncorrectable %0d crc %0d",
                               expected[id].syndrome, expected[id].lambda, expected[id].length, expected[id].count,
                               expected[id].uncorrectable, expected[id].crc_error));
        end
        KIND_CRC, KIND_SLOT: begin
          if (expected[id].uncorrectable || expected[id].count != 0 || !expected[id].crc_error)
            fail(id, "reference missed the crc error");
        end
        default: ;
      endcase
    end
  endtask

  // training codewords on all sixteen lanes, expected slot the sender's own
  task automatic build_training();
    logic [3:0][15:0] lane_words;
    logic [255:0]     bus;
    int               id;
    for (int sender_slot = 0; sender_slot < 256; sender_slot++) begin
      for (int flags = 0; flags < 8; flags++) begin
        id = CODEWORDS + 8 * sender_slot + flags;
        kind[id] = KIND_MARKER;
        slot[id] = 8'(sender_slot);
        train[id] = 1'b1;
        peer_slot[id] = 8'(sender_slot);
        peer_flags[id] = 3'(flags);
        gap[id] = 0;

        lane_words[0] = 16'hB38F;
        lane_words[1] = {8'h00, 8'(sender_slot)};
        lane_words[2] = {13'd0, 3'(flags)};
        lane_words[3] = {8'h00, ~8'(sender_slot)};
        for (int index = 0; index < 4; index++) begin
          for (int lane = 0; lane < 16; lane++) begin
            received[id][32*index + lane] = lane_words[index][7:0];
            received[id][32*index + 16 + lane] = lane_words[index][15:8];
          end
        end
        sent[id] = received[id];
        expected[id] = reference_decode(received[id], slot[id]);

        for (int index = 0; index < 4; index++) begin
          bus = lane_word(received[id], index);
          for (int lane = 0; lane < 16; lane++) begin
            if (bus[16*lane +: 16] != lane_words[index])
              fail(id, $sformatf("lane %0d word %0d is %h on the bus, expected %h", lane, index, bus[16*lane +: 16], lane_words[index]));
          end
        end
      end
    end
  endtask

  // the crc is affine in its seed, so a corrected word passes at some expected
  // slot only when its crc difference at the sender's slot is in seed_effect
  task automatic check_training();
    logic [31:0] difference;
    for (int x = 0; x < 256; x++)
      seed_effect[x] = crc32('0, 8'(x)) ^ crc32('0, 8'h00);
    for (int id = CODEWORDS; id < WORDS; id++) begin
      if (!expected[id].uncorrectable && !expected[id].crc_error)
        fail(id, $sformatf("reference passes training codeword slot %0d flags %0d", slot[id], peer_flags[id]));
      if (!expected[id].uncorrectable) begin
        difference = crc32(expected[id].corrected, slot[id])
                     ^ {expected[id].corrected[120], expected[id].corrected[121], expected[id].corrected[122], expected[id].corrected[123]};
        for (int x = 0; x < 256; x++) begin
          if (difference == seed_effect[x])
            fail(id, $sformatf("reference passes training codeword slot %0d flags %0d at expected slot %0d",
                               slot[id], peer_flags[id], slot[id] ^ 8'(x)));
        end
      end
    end
  endtask

  // stimulus changes on the falling edge
  task automatic drive();
    for (int id = 0; id < WORDS; id++) begin
      for (int idle = 0; idle < gap[id]; idle++) begin
        @(negedge clk);
        rd_valid = 1'b0;
        rd_first = 1'b0;
        rd_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        rd_slot = random_byte(1'b0);
        rd_train = 1'($urandom_range(1));
      end
      for (int index = 0; index < 4; index++) begin
        @(negedge clk);
        if (index == 0)
          start_cycle[id] = cycle;
        rd_valid = 1'b1;
        rd_first = index == 0;
        rd_data = lane_word(received[id], index);
        rd_slot = (index == 0) ? slot[id] : random_byte(1'b0);
        rd_train = (index == 2) ? train[id] : 1'($urandom_range(1));
        rd_peer_slot = (index == 2) ? peer_slot[id] : random_byte(1'b0);
        rd_peer_flags = (index == 2) ? peer_flags[id] : 3'($urandom_range(7));
      end
    end
    @(negedge clk);
    rd_valid = 1'b0;
    rd_first = 1'b0;
  endtask

  // interface monitors
  int syndrome_id = 0;
  int locator_id = 0;
  int search_id = 0;
  int output_id = 0;
  int output_index = 4;
  int reset_cycles = 0;
  int steady_run = 0;
  int longest_run = 0;
  int previous_start = -100;

  always @(posedge clk) begin
    if (rst_n && syn_valid) begin
      if (syndrome_id >= WORDS)
        fail(-1, "extra syndrome");
      else if (syn_value != expected[syndrome_id].syndrome)
        fail(syndrome_id, $sformatf("syndromes %h, expected %h", syn_value, expected[syndrome_id].syndrome));
      syndrome_id <= syndrome_id + 1;
    end
  end

  // lambda is checked up to a factor where the register length makes it unique
  always @(posedge clk) begin
    if (rst_n && loc_valid) begin
      if (locator_id >= WORDS) begin
        fail(-1, "extra locator");
      end else begin
        if (loc_length != expected[locator_id].length)
          fail(locator_id, $sformatf("length %0d, expected %0d", loc_length, expected[locator_id].length));
        if (loc_lambda[0] == 8'h00)
          fail(locator_id, "lambda0 is zero");
        if (expected[locator_id].length <= 2) begin
          for (int i = 0; i < 3; i++) begin
            if (field_mul(loc_lambda[i], expected[locator_id].lambda[0]) != field_mul(expected[locator_id].lambda[i], loc_lambda[0]))
              fail(locator_id, $sformatf("lambda %h, expected a multiple of %h", loc_lambda, expected[locator_id].lambda));
          end
        end
      end
      locator_id <= locator_id + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && srch_valid) begin
      if (search_id >= WORDS) begin
        fail(-1, "extra search result");
      end else begin
        if (srch_uncorrectable != expected[search_id].uncorrectable || srch_count != expected[search_id].count)
          fail(search_id, $sformatf("search count %0d uncorrectable %0d, expected %0d %0d", srch_count, srch_uncorrectable,
                                    expected[search_id].count, expected[search_id].uncorrectable));
        // errors come in search order, highest position first
        for (int k = 0; k < 2; k++) begin
          int r;
          r = expected[search_id].count - 1 - k;
          if (k < expected[search_id].count) begin
            if (srch_position[k] != expected[search_id].position[r] || srch_value[k] != expected[search_id].value[r])
              fail(search_id, $sformatf("error %0d at %0d value %h, expected %0d %h", k, srch_position[k], srch_value[k],
                                        expected[search_id].position[r], expected[search_id].value[r]));
            if (srch_weight[k] != weight_of[expected[search_id].position[r]])
              fail(search_id, $sformatf("crc weight %0d is %h, expected %h", k, srch_weight[k], weight_of[expected[search_id].position[r]]));
          end else if (srch_weight[k] != 32'd0) begin
            fail(search_id, $sformatf("crc weight %0d is %h without an error", k, srch_weight[k]));
          end
        end
      end
      search_id <= search_id + 1;
    end
  end

  // partition outputs: four slices, status with the first
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles > 1 && (lk_rx_valid || lk_rx_first))
        fail(-1, "output during reset");
      reset_cycles = reset_cycles + 1;
    end else if (lk_rx_valid) begin
      if (lk_rx_first) begin
        if (output_index != 4)
          fail(output_id, "first slice before the last one ended");
        if (output_id >= WORDS) begin
          fail(-1, "extra codeword out");
        end else begin
          if (cycle - start_cycle[output_id] != longint'(LATENCY))
            fail(output_id, $sformatf("latency %0d, expected %0d", cycle - start_cycle[output_id], LATENCY));
          if (lk_rx_train != train[output_id])
            fail(output_id, "train flag");
          if (lk_rx_peer_slot != peer_slot[output_id] || lk_rx_peer_flags != peer_flags[output_id])
            fail(output_id, "peer fields");
          if ((!train[output_id] || kind[output_id] == KIND_MARKER) && lk_rx_status != {expected[output_id].crc_error, expected[output_id].uncorrectable, expected[output_id].count})
            fail(output_id, $sformatf("status %b, expected %b", lk_rx_status,
                                      {expected[output_id].crc_error, expected[output_id].uncorrectable, expected[output_id].count}));
        end
        if (output_id < WORDS)
          seen_status[output_id] = lk_rx_status;
        output_index = 0;
      end else if (output_index >= 4) begin
        fail(output_id, "slice without a first");
      end
      if (output_id < WORDS && output_index < 4) begin
        if ((!train[output_id] || kind[output_id] == KIND_MARKER) && lk_rx_data != data_slice(expected[output_id].corrected, output_index))
          fail(output_id, $sformatf("slice %0d data", output_index));
        if (lk_rx_data != data_slice(sent[output_id], output_index))
          seen_wrong[output_id] = 1'b1;
        output_index = output_index + 1;
        if (output_index == 4)
          output_id <= output_id + 1;
      end
    end else if (output_index < 4) begin
      fail(output_id, "gap inside a codeword");
      output_index = 4;
      output_id <= output_id + 1;
    end
  end

  // summary
  int total [KINDS];
  int flagged_uncorrectable;
  int flagged_crc;
  int silent;
  int training_uncorrectable;
  int training_crc;
  int training_good;
  int passed;
  int failed;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int b = 0; b < 128; b++)
      weight_of[b] = crc_weight(b);
    build_codewords();
    check_reference();
    build_training();
    check_training();

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    drive();
    repeat (LATENCY + 40) @(posedge clk);

    for (int id = 0; id < CODEWORDS; id++) begin
      if (id > 0 && gap[id] == 0) begin
        steady_run = steady_run + 1;
      end else begin
        steady_run = 1;
      end
      if (steady_run > longest_run)
        longest_run = steady_run;
    end

    if (syndrome_id != WORDS || locator_id != WORDS || search_id != WORDS || output_id != WORDS)
      fail(-1, $sformatf("results seen: %0d syndromes, %0d locators, %0d searches, %0d codewords out of %0d",
                         syndrome_id, locator_id, search_id, output_id, WORDS));

    flagged_uncorrectable = 0;
    flagged_crc = 0;
    silent = 0;
    for (int id = 0; id < CODEWORDS; id++) begin
      total[kind[id]] = total[kind[id]] + 1;
      if (kind[id] == KIND_THREE || kind[id] == KIND_FOUR) begin
        if (seen_status[id][2])
          flagged_uncorrectable = flagged_uncorrectable + 1;
        else if (seen_status[id][3])
          flagged_crc = flagged_crc + 1;
        else if (seen_wrong[id])
          silent = silent + 1;
      end
    end

    // the decoder must flag every training codeword
    training_uncorrectable = 0;
    training_crc = 0;
    training_good = 0;
    for (int id = CODEWORDS; id < WORDS; id++) begin
      if (seen_status[id][2] === 1'b1) begin
        training_uncorrectable = training_uncorrectable + 1;
      end else if (seen_status[id][3] === 1'b1) begin
        training_crc = training_crc + 1;
      end else begin
        training_good = training_good + 1;
        fail(id, $sformatf("training codeword slot %0d flags %0d out with status %b", slot[id], peer_flags[id], seen_status[id]));
      end
    end

    passed = 0;
    failed = general_failures;
    for (int id = 0; id < WORDS; id++) begin
      if (bad[id])
        failed = failed + 1;
      else
        passed = passed + 1;
    end

    $display("search width %0d, seed %0d, latency %0d cycles, longest back-to-back run %0d codewords",
             SEARCH_WIDTH, seed, LATENCY, longest_run);
    $display("codewords: %0d clean, %0d one error, %0d two, %0d two in one lane, %0d in crc or parity, %0d three, %0d four, %0d bad crc, %0d wrong slot, %0d training",
             total[KIND_CLEAN], total[KIND_ONE], total[KIND_TWO], total[KIND_LANE], total[KIND_TAIL],
             total[KIND_THREE], total[KIND_FOUR], total[KIND_CRC], total[KIND_SLOT], total[KIND_TRAIN]);
    $display("three or four errors: %0d uncorrectable, %0d crc error, %0d missed of %0d",
             flagged_uncorrectable, flagged_crc, silent, total[KIND_THREE] + total[KIND_FOUR]);
    $display("training codewords: %0d uncorrectable, %0d crc error, %0d good of %0d",
             training_uncorrectable, training_crc, training_good, TRAINING);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "decoder bench failed");
    $finish;
  end

endmodule
