module fec_rx_capture (
  input  logic         rx_clk,
  input  logic         core_clk,
  input  logic         rx_rst_n,
  input  logic         test_mode,
  input  logic [255:0] phy_rx_data,
  output logic         rx_clock,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [255:0] write_data,
  output logic [5:0]   write_pointer_gray,
  output logic         rx_active
);

  logic         rx_reset_n;
  logic [255:0] data_q;
  logic         write_enable_q;
  logic [5:0]   write_pointer_q;
  logic [5:0]   write_address_q;
  logic [5:0]   pointer_gray_q;
  logic         active_q;

  // scan shifts the receive domain on the core clock
  clock_mux u_rx_clock_mux (
    .clk0    (rx_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (rx_clock)
  );

  reset_sync u_rx_reset_sync (
    .clk         (rx_clock),
    .rst_n_async (rx_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rx_reset_n)
  );

  // receive word
  always_ff @(posedge rx_clock) begin
    data_q <= phy_rx_data;
  end

  // write pointer
  // the gray copy shows the address being written, so every address below
  // it was written at least one cycle earlier. the srams take their own copy
  // of the address, which keeps their load off the counter.
  always_ff @(posedge rx_clock) begin
    if (!rx_reset_n) begin
      write_enable_q <= 1'b0;
      write_pointer_q <= 6'd0;
      write_address_q <= 6'd0;
      pointer_gray_q <= 6'd0;
      active_q <= 1'b0;
    end else begin
      write_enable_q <= 1'b1;
      if (write_enable_q) begin
        write_pointer_q <= write_pointer_q + 6'd1;
        write_address_q <= write_pointer_q + 6'd1;
      end
      pointer_gray_q <= write_pointer_q ^ (write_pointer_q >> 1);
      active_q <= 1'b1;
    end
  end

  assign write_enable = write_enable_q;
  assign write_address = write_address_q;
  assign write_data = data_q;
  assign write_pointer_gray = pointer_gray_q;
  assign rx_active = active_q;

endmodule
