module fec_tx_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_train,
  input  logic [7:0]   in_slot,
  input  logic [2:0]   in_flags,
  input  logic [239:0] in_data,
  output logic [3:0]   word_select,
  output logic         slot_train,
  output logic [7:0]   slot_number,
  output logic [2:0]   slot_flags,
  output logic [31:0]  crc_value
);

  localparam int DATA_BITS = 240;
  localparam int TERMS = DATA_BITS + 32;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  typedef logic [TERMS-1:0] term_mask_t;
  typedef term_mask_t [31:0] crc_matrix_t;

  // one slice of 30 bytes, msb first, as masks over {state, data}
  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t state;
    term_mask_t feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = '0;
      state[i][DATA_BITS + i] = 1'b1;
    end
    for (int j = 0; j < DATA_BITS / 8; j++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = state[31];
        feedback[8*j + b] = ~feedback[8*j + b];
        for (int i = 31; i > 0; i--)
          state[i] = CRC_POLY[i] ? (state[i-1] ^ feedback) : state[i-1];
        state[0] = feedback;
      end
    end
    return state;
  endfunction

  localparam crc_matrix_t CRC_MATRIX = crc_matrix();

  logic              start;
  logic [31:0]       crc_seed;
  logic [TERMS-1:0]  terms;
  logic [31:0]       crc_next;

  assign start = in_valid & in_first;

  // seed is all ones with the slot number flipped into the low byte
  assign crc_seed = start ? {24'hFFFFFF, ~in_slot} : crc_value;
  assign terms = {crc_seed, in_data};

  always_comb begin
    for (int i = 0; i < 32; i++)
      crc_next[i] = ^(terms & CRC_MATRIX[i]);
  end

  // holds the final crc in the cycle after slice 3
  always_ff @(posedge clk)
    crc_value <= crc_next;

  // one-hot word being formed, a new slot cancels the old one
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_select <= '0;
    else
      word_select <= {word_select[2:0] & ~{3{start}}, start};
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_train <= in_train;
      slot_number <= in_slot;
      slot_flags <= in_flags;
    end
  end

endmodule
