module lulua_fec (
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

  import d2d_tb_pkg::*;

  int index;
  logic [255:0] tx_word;
  logic [255:0] history [256];
  logic [7:0]   write_pointer;
  logic [7:0]   slot_start [256];
  logic [7:0]   read_pointer;
  int           countdown;
  bit           reading;
  int           train_seen;
  int           lock_wait;
  int           last_first;
  int           trains_read;
  logic [7:0]   last_slot;

  // the instance name gives the module number
  initial begin
    string path;
    path = $sformatf("%m");
    index = 0;
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "u_fec")
        index = int'(path[i + 5]) - int'("0");
    end
  end

  assign scan_out = 4'h0;

  // slice and framing sent in the clear on the bus
  always_ff @(posedge core_clk) begin
    tx_word <= {1'b0, 1'b1, lk_tx_flags, lk_tx_slot, lk_tx_train, lk_tx_first && lk_tx_valid, lk_tx_valid, lk_tx_data};
    phy_tx_data <= tx_word;
  end

  // receive history and framing
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 8'd0;
      train_seen <= 0;
      lock_wait <= -1;
      last_first <= -1;
      lk_rx_lock <= 1'b0;
      lk_rx_ready <= 1'b0;
      lk_rx_ready_slot <= 8'd0;
    end else begin
      history[write_pointer] <= phy_rx_data;
      write_pointer <= write_pointer + 8'd1;
      if (phy_rx_data[241]) begin
        slot_start[phy_rx_data[250:243]] <= write_pointer;
        last_slot <= phy_rx_data[250:243];
        last_first <= 0;
        if (phy_rx_data[242])
          train_seen <= train_seen + 1;
      end else if (last_first >= 0) begin
        last_first <= last_first + 1;
      end
      if (last_first == 2)
        lk_rx_ready_slot <= last_slot + 8'(ready_offset[index]);

      if (!lk_rx_lock && train_seen >= 2 && lock_wait < 0)
        lock_wait <= ready_delay[index];
      if (lock_wait == 0) begin
        lk_rx_lock <= 1'b1;
        lk_rx_ready <= 1'b1;
        lock_wait <= -1;
      end else if (lock_wait > 0) begin
        lock_wait <= lock_wait - 1;
      end

      if (drop_lock[index]) begin
        lk_rx_lock <= 1'b0;
        lk_rx_ready <= 1'b0;
      end
      if (lk_tx_search) begin
        lk_rx_lock <= 1'b0;
        lk_rx_ready <= 1'b0;
        train_seen <= 0;
        lock_wait <= -1;
      end
    end
  end

  // read side with a fixed start-to-first latency
  always @(posedge core_clk) begin
    if (!core_rst_n || lk_tx_search) begin
      if (lk_tx_search)
        ready_offset[index] <= 0;
      reading <= 1'b0;
      countdown <= 0;
      lk_rx_valid <= 1'b0;
      lk_rx_first <= 1'b0;
      lk_rx_train <= 1'b0;
      lk_rx_status <= 4'h0;
    end else begin
      if (lk_tx_rd_start) begin
        trains_read <= 0;
        reading <= 1'b1;
        countdown <= rx_latency - 2;
        read_pointer <= slot_start[lk_tx_rd_slot];
      end else if (reading && countdown > 0) begin
        countdown <= countdown - 1;
      end

      lk_rx_valid <= 1'b0;
      lk_rx_first <= 1'b0;
      if (reading && !lk_tx_rd_start && countdown == 0) begin
        read_pointer <= read_pointer + 8'd1;
        lk_rx_data <= history[read_pointer][239:0];
        lk_rx_valid <= history[read_pointer][240];
        lk_rx_first <= history[read_pointer][241];
        lk_rx_train <= history[read_pointer][242];
        lk_rx_peer_slot <= history[read_pointer][250:243];
        lk_rx_peer_flags <= history[read_pointer][253:251];
        lk_rx_status <= 4'h0;
        if (history[read_pointer][241] && !history[read_pointer][242] && corrupt_slots[index] > 0) begin
          lk_rx_status <= 4'h8;
          corrupt_slots[index] <= corrupt_slots[index] - 1;
        end

        // a training codeword never decodes clean
        if (history[read_pointer][241] && history[read_pointer][242]) begin
          lk_rx_status <= 4'hC;
          trains_read <= trains_read + 1;
          if (untrain_at[index] == trains_read) begin
            lk_rx_train <= 1'b0;
            untrain_at[index] <= -1;
          end
        end

        if (history[read_pointer][241] && !history[read_pointer][242]) begin
          if (marker_slots[index] > 0) begin
            lk_rx_train <= 1'b1;
            marker_slots[index] <= marker_slots[index] - 1;
          end else if (training_slots[index] > 0) begin
            lk_rx_train <= 1'b1;
            lk_rx_status <= 4'hC;
            training_slots[index] <= training_slots[index] - 1;
          end
        end
      end
    end
  end

endmodule
