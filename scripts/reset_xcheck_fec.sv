module reset_xcheck_fec;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 16;
  localparam int CROSSING_CYCLES = 4;
  localparam int RUN_CYCLES = 1400;
  localparam realtime RX_PHASE = 0.37ns;

  `include "reset_xcheck_ports.svh"
  `include "reset_xcheck_report.svh"

  lulua_fec dut (.*);

  int core_cycle = 0;
  bit core_settled = 0;
  bit rx_settled = 0;
  bit sending = 0;
  logic [7:0] slot = 8'd0;
  logic [1:0] word = 2'd0;

  // clocks
  initial core_clk = 1'b0;
  always #0.5ns core_clk = ~core_clk;

  initial begin
    rx_clk = 1'b0;
    #(RX_PHASE);
    forever #0.5ns rx_clk = ~rx_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1ns;
  endtask

  // outputs sampled mid-cycle once every reset has settled
  always @(negedge core_clk)
    if (core_settled && rx_settled)
      check_cycle(core_cycle);

  // decoded codewords and lock, for the record
  int training_codewords = 0;
  int data_codewords = 0;
  int good_codewords = 0;
  int lock_rises = 0;
  logic lock_last = 1'b0;

  always @(negedge core_clk) begin
    if (lk_rx_valid === 1'b1 && lk_rx_first === 1'b1) begin
      if (lk_rx_train === 1'b1)
        training_codewords++;
      else
        data_codewords++;
      if (lk_rx_train === 1'b0 && lk_rx_status === 4'h0)
        good_codewords++;
    end
    if (lk_rx_lock === 1'b1 && lock_last !== 1'b1)
      lock_rises++;
    lock_last = lk_rx_lock;
  end

  // phy in loopback, unknown while its receive reset is asserted
  always @(posedge rx_clk)
    phy_rx_data <= #0.05ns rx_rst_n ? phy_tx_data : 'x;

  // slices from the top's slot schedule: training codewords, or data slots
  // with known payload while send_data is set at the slot's start
  bit send_data = 0;
  bit data_slot = 0;

  always @(posedge core_clk) begin
    #0.1ns;
    if (sending) begin
      if (word == 2'd0)
        data_slot = send_data;
      lk_tx_valid = 1'b1;
      lk_tx_first = word == 2'd0;
      lk_tx_train = !data_slot;
      lk_tx_slot = slot;
      lk_tx_flags = 3'b001;
      lk_tx_data = data_slot ? {8{$urandom()}} : 'x;
      if (word == 2'd3)
        slot = slot + 8'd1;
      word = word + 2'd1;
    end
  end

  // receive reset
  task automatic receive_reset();
    rx_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge rx_clk);
    #0.2ns rx_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge rx_clk);
    repeat (CROSSING_CYCLES) @(posedge core_clk);
  endtask

  initial begin
    receive_reset();
    rx_settled = 1;
  end

  // power-up: the resets asserted, functional mode, every other input unknown
  initial begin
    core_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;

    // assertions are held off until the reset has reached every register,
    // because disable iff on an unknown reset does not disable them
    $assertoff;
    core_cycles(4);
    $asserton;

    // the top's own registers take their reset values within four cycles
    lk_tx_valid = 1'b0;
    lk_tx_first = 1'b0;
    lk_tx_search = 1'b0;
    lk_tx_rd_start = 1'b0;
    cfg_lane_en = 16'hffff;
    cfg_loss_limit = 4'd4;

    core_cycles(RESET_CYCLES - 4);
    core_rst_n = 1'b1;
    core_cycles(SETTLE_CYCLES);
    core_settled = 1;

    // training: search, wait for lock and ready, start reading
    sending = 1;
    lk_tx_search = 1'b1;
    core_cycles(1);
    lk_tx_search = 1'b0;
    wait_for_ready();
    lk_tx_rd_slot = lk_rx_ready_slot;
    lk_tx_rd_start = 1'b1;
    core_cycles(1);
    lk_tx_rd_start = 1'b0;
    lk_tx_rd_slot = 'x;
    core_cycles(100);

    // data slots
    send_data = 1;
    core_cycles(200);
    send_data = 0;
    core_cycles(100);

    // each reset alone
    // the receive reset stops the reading in the middle of a codeword
    core_cycles(1);
    receive_reset();
    core_cycles(100);
    sending = 0;
    core_rst_n = 1'b0;
    core_cycles(4);
    lk_tx_valid = 1'b0;
    lk_tx_first = 1'b0;
    core_cycles(RESET_CYCLES - 4);
    core_rst_n = 1'b1;
    core_cycles(SETTLE_CYCLES);

    while (core_cycle < RUN_CYCLES)
      core_cycles(1);
    $display("activity: %0d training and %0d data codewords decoded, %0d of them good, %0d rises of lk_rx_lock",
             training_codewords, data_codewords, good_codewords, lock_rises);
    report();
    $finish;
  end

  task automatic wait_for_ready();
    for (int cycle = 0; cycle < 400; cycle++) begin
      if (lk_rx_ready === 1'b1)
        return;
      core_cycles(1);
    end
    stall("lk_rx_ready in loopback", core_cycle);
  endtask

endmodule
