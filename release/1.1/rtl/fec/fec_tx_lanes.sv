module fec_tx_lanes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  cfg_lane_en,
  input  logic [239:0] in_data,
  input  logic [3:0]   word_select,
  input  logic         slot_train,
  input  logic [7:0]   slot_number,
  input  logic [2:0]   slot_flags,
  input  logic [31:0]  crc_value,
  input  logic [31:0]  parity,
  output logic [255:0] phy_tx_data
);

  localparam logic [15:0] MARKER = 16'hB38F;

  logic [239:0] held_data;
  logic [287:0] slices;
  logic [31:0]  crc_bytes;
  logic [31:0]  parity_bytes;
  logic [255:0] last_word;
  logic [255:0] data_word;
  logic [15:0]  train_word;
  logic [255:0] lane_word;

  // previous slice, word c takes slice c from here and slice c+1 live
  always_ff @(posedge clk)
    held_data <= in_data;

  assign slices = {in_data[47:0], held_data};

  // codeword bytes 120 to 127, lowest byte first
  assign crc_bytes = {crc_value[7:0], crc_value[15:8], crc_value[23:16], crc_value[31:24]};
  assign parity_bytes = {parity[7:0], parity[15:8], parity[23:16], parity[31:24]};
  assign last_word = {parity_bytes, crc_bytes, held_data[239:48]};

  // word c holds bytes 32c to 32c+31
  assign data_word = ({256{word_select[0]}} & slices[255:0])
                   | ({256{word_select[1]}} & slices[271:16])
                   | ({256{word_select[2]}} & slices[287:32])
                   | ({256{word_select[3]}} & last_word);

  assign train_word = ({16{word_select[0]}} & MARKER)
                    | ({16{word_select[1]}} & {8'h00, slot_number})
                    | ({16{word_select[2]}} & {13'd0, slot_flags})
                    | ({16{word_select[3]}} & {8'h00, ~slot_number});

  // lane l carries bytes l and 16+l of the word
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      if (!cfg_lane_en[l])
        lane_word[16*l +: 16] = 16'h0000;
      else if (slot_train)
        lane_word[16*l +: 16] = train_word;
      else
        lane_word[16*l +: 16] = {data_word[8*(16 + l) +: 8], data_word[8*l +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      phy_tx_data <= '0;
    else
      phy_tx_data <= lane_word;
  end

endmodule
