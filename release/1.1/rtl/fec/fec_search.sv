module fec_search
  import fec_gf_pkg::*;
#(
  parameter int SEARCH_WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             loc_valid,
  input  logic [2:0][7:0]  loc_lambda,
  input  logic [1:0][7:0]  loc_omega,
  input  logic [2:0]       loc_length,
  output logic             srch_valid,
  output logic [1:0]       srch_count,
  output logic             srch_uncorrectable,
  output logic [1:0][6:0]  srch_position,
  output logic [1:0][7:0]  srch_value,
  output logic [1:0][31:0] srch_weight
);

  localparam int BATCHES = 128 / SEARCH_WIDTH;
  localparam int INDEX_BITS = $clog2(SEARCH_WIDTH);
  localparam int BATCH_BITS = 7 - INDEX_BITS;

  typedef logic [23:0] point_mask_t;
  typedef point_mask_t [SEARCH_WIDTH-1:0][7:0] point_matrix_t;
  typedef logic [127:0][7:0] position_table_t;
  typedef logic [127:0][31:0] weight_table_t;

  // lambda at alpha^-i from the batch start, over {lambda0, term1, term2}
  function automatic point_matrix_t point_matrix();
    point_matrix_t matrix;
    logic [7:0] step;
    logic [7:0] linear_power;
    logic [7:0] square_power;
    logic [7:0] linear;
    logic [7:0] square;
    step = gf_alpha_pow(-1);
    linear_power = 8'h01;
    square_power = 8'h01;
    for (int i = 0; i < SEARCH_WIDTH; i++) begin
      for (int b = 0; b < 8; b++) begin
        linear = gf_mul(8'h01 << b, linear_power);
        square = gf_mul(8'h01 << b, square_power);
        for (int o = 0; o < 8; o++) begin
          matrix[i][o][16 + b] = (b == o);
          matrix[i][o][8 + b] = linear[o];
          matrix[i][o][b] = square[o];
        end
      end
      linear_power = gf_mul(linear_power, step);
      square_power = gf_mul(square_power, gf_mul(step, step));
    end
    return matrix;
  endfunction

  // alpha^(power * (b - 127)) for each position b
  function automatic position_table_t position_table(input int power);
    position_table_t entries;
    logic [7:0] step;
    logic [7:0] value;
    step = gf_alpha_pow(power);
    value = gf_alpha_pow(-127 * power);
    for (int b = 0; b < 128; b++) begin
      entries[b] = value;
      value = gf_mul(value, step);
    end
    return entries;
  endfunction

  function automatic logic [31:0] crc_times_x(input logic [31:0] value);
    return {value[30:0], 1'b0} ^ (value[31] ? 32'h04C11DB7 : 32'd0);
  endfunction

  // crc weight x^(8(127-b)+32) of a byte error at b, none in the parity
  function automatic weight_table_t weight_table();
    weight_table_t entries;
    logic [31:0] value;
    value = 32'h04C11DB7;
    for (int b = 127; b >= 0; b--) begin
      entries[b] = (b < 124) ? value : 32'd0;
      for (int n = 0; n < 8; n++)
        value = crc_times_x(value);
    end
    return entries;
  endfunction

  function automatic logic [7:0][7:0] square_basis();
    logic [7:0][7:0] basis;
    for (int b = 0; b < 8; b++)
      basis[b] = gf_alpha_pow(2 * b);
    return basis;
  endfunction

  localparam logic [7:0][7:0] SQUARE_BASIS = square_basis();

  function automatic logic [7:0] gf_square(input logic [7:0] value);
    logic [7:0] result;
    result = '0;
    for (int b = 0; b < 8; b++) begin
      if (value[b])
        result = result ^ SQUARE_BASIS[b];
    end
    return result;
  endfunction

  function automatic logic [INDEX_BITS-1:0] lowest_set(input logic [SEARCH_WIDTH-1:0] flags);
    logic [SEARCH_WIDTH-1:0]                 any;
    logic [SEARCH_WIDTH-1:0][INDEX_BITS-1:0] index;
    any = flags;
    index = '0;
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int block = 0; block < (SEARCH_WIDTH >> (level + 1)); block++) begin
        index[block] = any[2*block] ? index[2*block] : index[2*block+1] | (INDEX_BITS'(1) << level);
        any[block] = any[2*block] | any[2*block+1];
      end
    end
    return index[0];
  endfunction

  function automatic logic [INDEX_BITS-1:0] highest_set(input logic [SEARCH_WIDTH-1:0] flags);
    logic [SEARCH_WIDTH-1:0]                 any;
    logic [SEARCH_WIDTH-1:0][INDEX_BITS-1:0] index;
    any = flags;
    index = '0;
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int block = 0; block < (SEARCH_WIDTH >> (level + 1)); block++) begin
        index[block] = any[2*block+1] ? index[2*block+1] | (INDEX_BITS'(1) << level) : index[2*block];
        any[block] = any[2*block] | any[2*block+1];
      end
    end
    return index[0];
  endfunction

  localparam point_matrix_t POINT_MATRIX = point_matrix();
  localparam position_table_t CUBE_TABLE = position_table(3);
  localparam position_table_t FOURTH_TABLE = position_table(4);
  localparam weight_table_t WEIGHT_TABLE = weight_table();
  localparam logic [7:0] TERM1_STEP = gf_alpha_pow(-SEARCH_WIDTH);
  localparam logic [7:0] TERM2_STEP = gf_alpha_pow(-2 * SEARCH_WIDTH);

  // the search runs down from byte 127, whose locator is 1, so the first
  // batch takes lambda as it comes and starts in the cycle of loc_valid
  logic [7:0]            lambda0;
  logic [1:0][7:0]       omega;
  logic [2:0]            length;
  logic [7:0]            term1;
  logic [7:0]            term2;
  logic [BATCHES-1:0]    batch_active;
  logic [BATCH_BITS-1:0] batch;
  logic [2:0]            loc_delay;

  always_ff @(posedge clk) begin
    if (loc_valid) begin
      lambda0 <= loc_lambda[0];
      omega <= loc_omega;
      length <= loc_length;
    end
  end

  always_ff @(posedge clk) begin
    if (loc_valid) begin
      term1 <= gf_mul(loc_lambda[1], TERM1_STEP);
      term2 <= gf_mul(loc_lambda[2], TERM2_STEP);
      batch <= BATCH_BITS'(1);
    end else begin
      term1 <= gf_mul(term1, TERM1_STEP);
      term2 <= gf_mul(term2, TERM2_STEP);
      batch <= batch + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_active <= '0;
      loc_delay <= '0;
    end else begin
      batch_active <= {batch_active[BATCHES-2:0], loc_valid};
      loc_delay <= {loc_delay[1:0], loc_valid};
    end
  end

  // chien search, one batch of positions a cycle
  logic [23:0]                  point_terms;
  logic [SEARCH_WIDTH-1:0][7:0] point_value;
  logic [SEARCH_WIDTH-1:0]      root;
  logic [SEARCH_WIDTH-1:0]      flags;
  logic                         flags_valid;
  logic                         flags_first;
  logic                         flags_last;
  logic [BATCH_BITS-1:0]        flags_batch;

  assign point_terms = loc_valid ? {loc_lambda[0], loc_lambda[1], loc_lambda[2]} : {lambda0, term1, term2};

  always_comb begin
    for (int i = 0; i < SEARCH_WIDTH; i++) begin
      for (int o = 0; o < 8; o++)
        point_value[i][o] = ^(point_terms & POINT_MATRIX[i][o]);
      root[i] = (point_value[i] == 8'h00);
    end
  end

  always_ff @(posedge clk) begin
    flags <= root;
    flags_batch <= loc_valid ? '0 : batch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_valid <= 1'b0;
      flags_first <= 1'b0;
      flags_last <= 1'b0;
    end else begin
      flags_valid <= loc_valid | (|batch_active[BATCHES-2:0]);
      flags_first <= loc_valid;
      flags_last <= batch_active[BATCHES-2];
    end
  end

  // roots gathered in search order, position 127 - (batch * width + index)
  logic                  batch_any;
  logic                  batch_two;
  logic [INDEX_BITS-1:0] batch_first;
  logic [INDEX_BITS-1:0] batch_last;
  logic [1:0]            found;
  logic [1:0]            found_base;
  logic [2:0]            found_sum;
  logic [1:0][6:0]       found_position;
  logic [2:0]            found_length;
  logic                  found_done;

  assign batch_any = |flags;
  assign batch_first = lowest_set(flags);
  assign batch_last = highest_set(flags);
  assign batch_two = batch_any & (batch_first != batch_last);
  assign found_base = flags_first ? 2'd0 : found;
  assign found_sum = {1'b0, found_base} + {2'b00, batch_any} + {2'b00, batch_two};

  always_ff @(posedge clk) begin
    if (flags_valid) begin
      found <= (found_sum > 3'd3) ? 2'd3 : found_sum[1:0];
      if (batch_any && found_base == 2'd0) begin
        found_position[0] <= ~{flags_batch, batch_first};
        found_position[1] <= ~{flags_batch, batch_last};
      end else if (batch_any && found_base == 2'd1) begin
        found_position[1] <= ~{flags_batch, batch_first};
      end
    end
    if (flags_last)
      found_length <= length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      found_done <= 1'b0;
    else
      found_done <= flags_valid & flags_last;
  end

  // inverse of lambda1 as lambda1^254, then omega scaled by it
  logic [7:0]      power2;
  logic [7:0]      power3;
  logic [7:0]      power12;
  logic [7:0]      power14;
  logic [7:0]      power15;
  logic [7:0]      inverse;
  logic [1:0][7:0] omega_scaled;

  assign power12 = gf_square(gf_square(power3));

  always_ff @(posedge clk) begin
    power2 <= gf_square(loc_lambda[1]);
    power3 <= gf_mul(gf_square(loc_lambda[1]), loc_lambda[1]);
    power14 <= gf_mul(power12, power2);
    power15 <= gf_mul(power12, power3);
    inverse <= gf_mul(gf_square(gf_square(gf_square(gf_square(power15)))), power14);
  end

  always_ff @(posedge clk) begin
    if (loc_delay[2]) begin
      omega_scaled[0] <= gf_mul(omega[0], inverse);
      omega_scaled[1] <= gf_mul(omega[1], inverse);
    end
  end

  // per-position constants and the verdict, held until the next codeword
  logic            uncorrectable;
  logic [1:0][7:0] cube;
  logic [1:0][7:0] fourth;
  logic            lookup_done;
  logic [6:0]      weight_position;
  logic            weight_enable;

  // the roots must match the register length, not the degree of lambda,
  // whose top term can cancel when the length is 2
  assign uncorrectable = (found_length > 3'd2) | ({1'b0, found} != found_length);

  always_ff @(posedge clk) begin
    if (found_done) begin
      srch_count <= uncorrectable ? 2'd0 : found;
      srch_uncorrectable <= uncorrectable;
      srch_position <= found_position;
      for (int k = 0; k < 2; k++) begin
        cube[k] <= CUBE_TABLE[found_position[k]];
        fourth[k] <= FOURTH_TABLE[found_position[k]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_done <= 1'b0;
    else
      lookup_done <= found_done;
  end

  // one crc weight table serves both errors, the second a cycle later
  assign weight_position = found_done ? found_position[0] : srch_position[1];
  assign weight_enable = found_done ? (!uncorrectable && found != 2'd0) : (srch_count == 2'd2);

  always_ff @(posedge clk) begin
    if (found_done)
      srch_weight[0] <= weight_enable ? WEIGHT_TABLE[weight_position] : 32'd0;
    if (lookup_done)
      srch_weight[1] <= weight_enable ? WEIGHT_TABLE[weight_position] : 32'd0;
  end

  // forney values, with the array's omega y = x^3 (omega0 + omega1 x) / lambda1
  // at x = alpha^(b-127)
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      srch_value[k] <= gf_mul(omega_scaled[0], cube[k]) ^ gf_mul(omega_scaled[1], fourth[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      srch_valid <= 1'b0;
    else
      srch_valid <= lookup_done;
  end

endmodule
