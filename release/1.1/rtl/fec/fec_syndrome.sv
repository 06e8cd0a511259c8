module fec_syndrome
  import fec_gf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rd_valid,
  input  logic            rd_first,
  input  logic [255:0]    rd_data,
  output logic            syn_valid,
  output logic [3:0][7:0] syn_value
);

  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 64;

  typedef logic [GROUP_BITS-1:0] group_mask_t;
  typedef group_mask_t [31:0] group_matrix_t;
  typedef logic [31:0] shift_mask_t;
  typedef shift_mask_t [31:0] shift_matrix_t;

  // alpha^(j(31-c)) for syndrome j and byte column c of a word
  function automatic logic [3:0][31:0][7:0] column_weight();
    logic [3:0][31:0][7:0] weight;
    logic [7:0] step;
    logic [7:0] value;
    for (int j = 0; j < 4; j++) begin
      step = gf_alpha_pow(j);
      value = 8'h01;
      for (int column = 31; column >= 0; column--) begin
        weight[j][column] = value;
        value = gf_mul(value, step);
      end
    end
    return weight;
  endfunction

  localparam logic [3:0][31:0][7:0] COLUMN_WEIGHT = column_weight();

  // syndrome bit 8j+o over the 64 bits of lanes 4g to 4g+3
  function automatic group_matrix_t group_matrix(input int group);
    group_matrix_t matrix;
    logic [7:0] product;
    int lane;
    int column;
    for (int q = 0; q < GROUP_BITS; q++) begin
      lane = 4 * group + q / 16;
      column = (q % 16 < 8) ? lane : lane + 16;
      for (int j = 0; j < 4; j++) begin
        product = gf_mul(8'h01 << (q % 8), COLUMN_WEIGHT[j][column]);
        for (int o = 0; o < 8; o++)
          matrix[8*j + o][q] = product[o];
      end
    end
    return matrix;
  endfunction

  // each syndrome times alpha^(32j), one word further along
  function automatic shift_matrix_t shift_matrix();
    shift_matrix_t matrix;
    logic [7:0] product;
    matrix = '0;
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 8; b++) begin
        product = gf_mul(8'h01 << b, gf_alpha_pow(32 * j));
        for (int o = 0; o < 8; o++)
          matrix[8*j + o][8*j + b] = product[o];
      end
    end
    return matrix;
  endfunction

  localparam shift_matrix_t SHIFT_MATRIX = shift_matrix();

  logic [1:0]                    word_count;
  logic                          word_last;
  logic                          group_valid;
  logic                          group_first;
  logic                          group_last;
  logic [GROUPS-1:0][31:0]       group_sum;
  logic [31:0]                   word_sum;
  logic [31:0]                   carried;
  logic [31:0]                   accumulator;

  // word position in the codeword
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_count <= 2'd0;
    else if (rd_valid)
      word_count <= rd_first ? 2'd1 : word_count + 2'd1;
  end

  assign word_last = rd_valid & ~rd_first & (word_count == 2'd3);

  // partial sums, one register set per lane group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam group_matrix_t MATRIX = group_matrix(group);

    logic [GROUP_BITS-1:0] lanes;
    logic [31:0]           sum;

    assign lanes = rd_data[GROUP_BITS*group +: GROUP_BITS];

    always_comb begin
      for (int i = 0; i < 32; i++)
        sum[i] = ^(lanes & MATRIX[i]);
    end

    always_ff @(posedge clk)
      group_sum[group] <= sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= rd_valid;
      group_first <= rd_valid & rd_first;
      group_last <= word_last;
    end
  end

  // horner step over the four words
  always_comb begin
    word_sum = group_sum[0] ^ group_sum[1] ^ group_sum[2] ^ group_sum[3];
    for (int i = 0; i < 32; i++)
      carried[i] = ^(accumulator & SHIFT_MATRIX[i]);
  end

  always_ff @(posedge clk) begin
    if (group_valid)
      accumulator <= group_first ? word_sum : carried ^ word_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      syn_valid <= 1'b0;
    else
      syn_valid <= group_valid & group_last;
  end

  assign syn_value = accumulator;

endmodule
