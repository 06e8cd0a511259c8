module d2d_link_rx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [959:0] lk_rx_data,
  input  logic [3:0]   lk_rx_valid,
  input  logic [3:0]   lk_rx_first,
  input  logic [15:0]  lk_rx_status,
  input  logic [3:0]   lk_rx_train,

  input  logic         rx_data_phase,
  input  logic         restart,
  input  logic         state_loss,

  input  logic         nak_sent,
  output logic [7:0]   ack_seq,
  output logic         hold,
  output logic         nak_pending,

  output logic [7:0]   header_ack_early,
  output logic         header_valid,
  output logic         header_nak,
  output logic         header_hold,

  output logic         fab_rx_valid,
  output logic         fab_rx_first,
  output logic [959:0] fab_rx_data,
  input  logic         fab_rx_credit,

  output logic [2:0]   count_corrected,
  output logic [2:0]   count_uncorrectable,
  output logic [2:0]   count_crc,
  output logic [3:0]   count_bytes
);

  typedef enum logic [1:0] {
    GAP_OPEN,
    GAP_NAK_SENT,
    GAP_CREDIT
  } gap_t;

  logic [959:0] slice_data;
  logic [3:0]   valid;
  logic [3:0]   first;
  logic [3:0]   train;
  logic [3:0]   status [4];
  logic [3:0]   failed;
  logic [3:0]   train_mark;

  gap_t         gap;
  logic [7:0]   expected;
  logic         nak_request;
  logic         nak_hold;
  logic [15:0]  credits;
  logic         credit_held;
  logic [1:0]   beats_left;

  logic [31:0]  header;
  logic         slot;
  logic         flagged;
  logic         bad;
  logic         good_data;
  logic [7:0]   seq_offset;
  logic         in_order;
  logic         ahead;
  logic         credit_ok;
  logic         deliver;
  logic         refuse;
  logic         nak_new;
  logic         credit_nak;
  logic [2:0]   corrected_sum;
  logic [2:0]   uncorrectable_sum;
  logic [2:0]   crc_sum;
  logic [3:0]   bytes_sum;

  // input registers beside the partitions
  always_ff @(posedge clk) begin
    slice_data <= lk_rx_data;
    for (int m = 0; m < 4; m++)
      status[m] <= lk_rx_status[4*m +: 4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 4'h0;
      first <= 4'h0;
      train <= 4'h0;
    end else begin
      valid <= lk_rx_valid;
      first <= lk_rx_first;
      train <= lk_rx_train;
    end
  end

  // flit check
  assign header = slice_data[31:0];

  // a payload may carry the marker, so in the data phase a module's training mark counts only
  // with a failed decode or crc, and a flit with a partial mark is bad through that failure
  always_comb begin
    for (int m = 0; m < 4; m++)
      failed[m] = status[m][2] || status[m][3];
  end

  assign train_mark = train & (rx_data_phase ? failed : 4'hF);
  // a slot that every module marks as training is left to the training logic
  assign slot = first[0] && rx_data_phase && train_mark != 4'hF;
  assign flagged = first != 4'hF || valid != 4'hF || failed != 4'h0;

  assign bad = flagged || header[1];
  assign good_data = !bad && header[0];
  assign seq_offset = header[15:8] - expected;
  assign in_order = seq_offset == 8'd0;
  assign ahead = !in_order && !seq_offset[7];
  // a credit pulse counts for a flit whose decision is made in the same cycle, because the
  // fabric may return it as late as the cycle before that flit's first beat
  assign credit_ok = credit_held || fab_rx_credit;

  assign deliver = slot && good_data && in_order && credit_ok;
  assign refuse = slot && good_data && in_order && !credit_ok;
  assign nak_new = slot && gap == GAP_OPEN && (bad || (good_data && ahead));
  assign credit_nak = !slot && gap == GAP_CREDIT && credit_ok;

  // gap state and nak request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= GAP_OPEN;
      expected <= 8'd0;
      nak_request <= 1'b0;
      nak_hold <= 1'b0;
    end else if (restart || state_loss) begin
      gap <= GAP_OPEN;
      nak_request <= 1'b0;
      nak_hold <= 1'b0;
      if (state_loss)
        expected <= 8'd0;
    end else begin
      if (deliver)
        expected <= expected + 8'd1;

      if (deliver)
        gap <= GAP_OPEN;
      else if (refuse)
        gap <= GAP_CREDIT;
      else if (nak_new || credit_nak)
        gap <= GAP_NAK_SENT;

      if (deliver || refuse || nak_sent) begin
        nak_request <= 1'b0;
      end else if (nak_new || credit_nak) begin
        nak_request <= 1'b1;
        nak_hold <= credit_nak;
      end
    end
  end

  assign ack_seq = expected;
  assign nak_pending = nak_request;
  assign hold = nak_request ? nak_hold : gap == GAP_CREDIT;

  // good headers to the sender
  assign header_ack_early = header[23:16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_nak <= 1'b0;
      header_hold <= 1'b0;
    end else begin
      header_valid <= slot && !bad;
      header_nak <= header[2];
      header_hold <= header[3];
    end
  end

  // fabric receive credit
  // credit_held is credits != 0 kept in a flop, so the wider count adds nothing to the path
  // into deliver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 16'd0;
      credit_held <= 1'b0;
    end else begin
      if (fab_rx_credit && !deliver && credits != 16'hFFFF) begin
        credits <= credits + 16'd1;
        credit_held <= 1'b1;
      end else if (deliver && !fab_rx_credit) begin
        credits <= credits - 16'd1;
        credit_held <= credits != 16'd1;
      end
    end
  end

  // fabric receive output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rx_valid <= 1'b0;
      fab_rx_first <= 1'b0;
      beats_left <= 2'd0;
    end else begin
      fab_rx_first <= deliver;
      if (deliver) begin
        fab_rx_valid <= 1'b1;
        beats_left <= 2'd3;
      end else if (beats_left != 2'd0) begin
        fab_rx_valid <= 1'b1;
        beats_left <= beats_left - 2'd1;
      end else begin
        fab_rx_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fab_rx_data <= slice_data;
    if (first[0])
      fab_rx_data[31:0] <= 32'd0;
  end

  // codeword counts
  always_comb begin
    corrected_sum = 3'd0;
    uncorrectable_sum = 3'd0;
    crc_sum = 3'd0;
    bytes_sum = 4'd0;
    for (int m = 0; m < 4; m++) begin
      if (rx_data_phase && first[m] && !train_mark[m]) begin
        corrected_sum = corrected_sum + {2'd0, status[m][1:0] != 2'd0};
        uncorrectable_sum = uncorrectable_sum + {2'd0, status[m][2]};
        crc_sum = crc_sum + {2'd0, status[m][3]};
        bytes_sum = bytes_sum + {2'd0, status[m][1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_corrected <= 3'd0;
      count_uncorrectable <= 3'd0;
      count_crc <= 3'd0;
      count_bytes <= 4'd0;
    end else begin
      count_corrected <= corrected_sum;
      count_uncorrectable <= uncorrectable_sum;
      count_crc <= crc_sum;
      count_bytes <= bytes_sum;
    end
  end

endmodule
