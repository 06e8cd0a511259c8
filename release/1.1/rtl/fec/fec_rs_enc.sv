module fec_rs_enc
  import fec_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [239:0] in_data,
  input  logic [31:0]  crc_value,
  output logic [31:0]  parity
);

  localparam int DATA_BYTES = 30;
  localparam int TERMS = 8 * DATA_BYTES + 32;

  typedef logic [3:0][7:0] remainder_t;
  typedef logic [TERMS-1:0] term_mask_t;
  typedef term_mask_t [31:0] data_matrix_t;
  typedef logic [31:0][31:0] crc_matrix_t;

  // x^n mod g(x), symbol k the coefficient of x^k
  function automatic remainder_t x_power(input int exponent);
    logic [4:0][7:0] generator;
    remainder_t value;
    logic [7:0] top;
    generator = '0;
    generator[0] = 8'h01;
    for (int i = 0; i < 4; i++) begin
      for (int k = 4; k > 0; k--)
        generator[k] = generator[k-1] ^ gf_mul(generator[k], gf_alpha_pow(i));
      generator[0] = gf_mul(generator[0], gf_alpha_pow(i));
    end
    value = '0;
    value[0] = 8'h01;
    for (int n = 0; n < exponent; n++) begin
      top = value[3];
      for (int k = 3; k > 0; k--)
        value[k] = value[k-1] ^ gf_mul(top, generator[k]);
      value[0] = gf_mul(top, generator[0]);
    end
    return value;
  endfunction

  // data byte j weighs x^(37-j), state symbol i weighs x^(30+i)
  function automatic data_matrix_t data_matrix();
    data_matrix_t matrix;
    remainder_t weight;
    logic [7:0] product;
    for (int i = 0; i < 32; i++)
      matrix[i] = '0;
    for (int p = 0; p < DATA_BYTES + 4; p++) begin
      weight = (p < DATA_BYTES) ? x_power(DATA_BYTES + 7 - p) : x_power(p);
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 4; k++) begin
          product = gf_mul(8'h01 << b, weight[k]);
          for (int o = 0; o < 8; o++)
            matrix[8*k + o][8*p + b] = product[o];
        end
      end
    end
    return matrix;
  endfunction

  // crc symbol q (byte 123-q) weighs x^(4+q)
  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t matrix;
    remainder_t weight;
    logic [7:0] product;
    matrix = '0;
    for (int q = 0; q < 4; q++) begin
      weight = x_power(4 + q);
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 4; k++) begin
          product = gf_mul(8'h01 << b, weight[k]);
          for (int o = 0; o < 8; o++)
            matrix[8*k + o][8*q + b] = product[o];
        end
      end
    end
    return matrix;
  endfunction

  localparam data_matrix_t DATA_MATRIX = data_matrix();
  localparam crc_matrix_t CRC_MATRIX = crc_matrix();

  logic              start;
  logic [31:0]       data_part;
  logic [TERMS-1:0]  terms;
  logic [31:0]       data_next;
  logic [31:0]       crc_part;

  assign start = in_valid & in_first;

  // data part over bytes 0 to 119, final in the cycle after slice 3
  assign terms = {start ? 32'd0 : data_part, in_data};

  always_comb begin
    for (int i = 0; i < 32; i++)
      data_next[i] = ^(terms & DATA_MATRIX[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_part <= '0;
    else
      data_part <= data_next;
  end

  // crc part added as the crc becomes final
  always_comb begin
    for (int i = 0; i < 32; i++)
      crc_part[i] = ^(crc_value & CRC_MATRIX[i]);
  end

  assign parity = data_part ^ crc_part;

endmodule
