module lulua_fec #(
  parameter int SEARCH_WIDTH = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  output logic [255:0] phy_tx_data,
  input  logic [255:0] phy_rx_data,
  input  logic [239:0] lk_tx_data,
  input  logic         lk_tx_valid,
  input  logic         lk_tx_first,
  input  logic         lk_tx_train,
  input  logic [7:0]   lk_tx_slot,
  input  logic [2:0]   lk_tx_flags,
  input  logic         lk_tx_search,
  input  logic         lk_tx_rd_start,
  input  logic [7:0]   lk_tx_rd_slot,
  output logic [239:0] lk_rx_data,
  output logic         lk_rx_valid,
  output logic         lk_rx_first,
  output logic [3:0]   lk_rx_status,
  output logic         lk_rx_train,
  output logic [7:0]   lk_rx_peer_slot,
  output logic [2:0]   lk_rx_peer_flags,
  output logic         lk_rx_lock,
  output logic         lk_rx_ready,
  output logic [7:0]   lk_rx_ready_slot,
  input  logic [15:0]  cfg_lane_en,
  input  logic [3:0]   cfg_loss_limit
);

  // reset tree stages
  logic reset_stage_q;
  logic rst_n;

  always_ff @(posedge core_clk) begin
    reset_stage_q <= core_rst_n;
    rst_n <= reset_stage_q;
  end

  // scan chains are stitched in the layout
  assign scan_out = 4'b0;

  // transmit input registers
  logic         tx_valid;
  logic         tx_first;
  logic         tx_train;
  logic [7:0]   tx_slot;
  logic [2:0]   tx_flags;
  logic [239:0] tx_data;
  logic [15:0]  lane_en;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
    end else begin
      tx_valid <= lk_tx_valid;
      tx_first <= lk_tx_first;
    end
  end

  always_ff @(posedge core_clk) begin
    tx_train <= lk_tx_train;
    tx_slot <= lk_tx_slot;
    tx_flags <= lk_tx_flags;
    tx_data <= lk_tx_data;
    lane_en <= cfg_lane_en;
  end

  // transmit
  logic [3:0]  tx_word_select;
  logic        tx_slot_train;
  logic [7:0]  tx_slot_number;
  logic [2:0]  tx_slot_flags;
  logic [31:0] tx_crc;
  logic [31:0] tx_parity;

  fec_tx_crc u_tx_crc (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .in_valid    (tx_valid),
    .in_first    (tx_first),
    .in_train    (tx_train),
    .in_slot     (tx_slot),
    .in_flags    (tx_flags),
    .in_data     (tx_data),
    .word_select (tx_word_select),
    .slot_train  (tx_slot_train),
    .slot_number (tx_slot_number),
    .slot_flags  (tx_slot_flags),
    .crc_value   (tx_crc)
  );

  fec_rs_enc u_rs_enc (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (tx_valid),
    .in_first  (tx_first),
    .in_data   (tx_data),
    .crc_value (tx_crc),
    .parity    (tx_parity)
  );

  fec_tx_lanes u_tx_lanes (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .cfg_lane_en (lane_en),
    .in_data     (tx_data),
    .word_select (tx_word_select),
    .slot_train  (tx_slot_train),
    .slot_number (tx_slot_number),
    .slot_flags  (tx_slot_flags),
    .crc_value   (tx_crc),
    .parity      (tx_parity),
    .phy_tx_data (phy_tx_data)
  );

  // receive capture and deskew
  logic         rx_clock;
  logic         write_enable;
  logic [5:0]   write_address;
  logic [255:0] write_data;
  logic [5:0]   write_pointer_gray;
  logic         rx_active;
  logic         rd_valid;
  logic         rd_first;
  logic [255:0] rd_data;
  logic [7:0]   rd_slot;
  logic         rd_train;
  logic [7:0]   rd_peer_slot;
  logic [2:0]   rd_peer_flags;

  fec_rx_capture u_rx_capture (
    .rx_clk             (rx_clk),
    .core_clk           (core_clk),
    .rx_rst_n           (rx_rst_n),
    .test_mode          (test_mode),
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
    .rst_n              (rst_n),
    .scan_en            (scan_en),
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
    .decoded_first      (lk_rx_first),
    .decoded_train      (lk_rx_train),
    .decoded_status     (lk_rx_status),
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

  // decoder
  logic             syn_valid;
  logic [3:0][7:0]  syn_value;
  logic             loc_valid;
  logic [2:0][7:0]  loc_lambda;
  logic [1:0][7:0]  loc_omega;
  logic [2:0]       loc_length;
  logic             srch_valid;
  logic [1:0]       srch_count;
  logic             srch_uncorrectable;
  logic [1:0][6:0]  srch_position;
  logic [1:0][7:0]  srch_value;
  logic [1:0][31:0] srch_weight;

  fec_syndrome u_syndrome (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_valid),
    .rd_first  (rd_first),
    .rd_data   (rd_data),
    .syn_valid (syn_valid),
    .syn_value (syn_value)
  );

  fec_locator u_locator (
    .clk        (core_clk),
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
    .clk                (core_clk),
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
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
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

endmodule
