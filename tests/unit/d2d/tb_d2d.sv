`timescale 1ns / 1ps

module tb;

  import d2d_tb_pkg::*;

  // nak header at the u_fec0 pins in cycle 0, first replayed slice registered by the
  // partitions at the end of cycle NAK_BOUND at the latest
  localparam int NAK_BOUND = 8;
  localparam int FABRIC_DELAY = 4;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         axi_clk_phase;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         fab_tx_valid = 1'b0;
  logic         fab_tx_first = 1'b0;
  logic [959:0] fab_tx_data = '0;
  logic         fab_tx_credit;
  logic         fab_rx_valid;
  logic         fab_rx_first;
  logic [959:0] fab_rx_data;
  logic         fab_rx_credit = 1'b0;
  logic         fab_link_up;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [255:0] phy_tx_data [4];

  always #0.5 core_clk = ~core_clk;

  lulua_d2d dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_clk_phase(axi_clk_phase),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_first(fab_tx_first),
    .fab_tx_data(fab_tx_data),
    .fab_tx_credit(fab_tx_credit),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_first(fab_rx_first),
    .fab_rx_data(fab_rx_data),
    .fab_rx_credit(fab_rx_credit),
    .fab_link_up(fab_link_up),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(3'b000),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'b000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .phy0_tx_data(phy_tx_data[0]),
    .phy0_rx_data(phy_tx_data[0]),
    .phy0_rx_clk(core_clk),
    .phy0_rx_rst_n(core_rst_n),
    .phy1_tx_data(phy_tx_data[1]),
    .phy1_rx_data(phy_tx_data[1]),
    .phy1_rx_clk(core_clk),
    .phy1_rx_rst_n(core_rst_n),
    .phy2_tx_data(phy_tx_data[2]),
    .phy2_rx_data(phy_tx_data[2]),
    .phy2_rx_clk(core_clk),
    .phy2_rx_rst_n(core_rst_n),
    .phy3_tx_data(phy_tx_data[3]),
    .phy3_rx_data(phy_tx_data[3]),
    .phy3_rx_clk(core_clk),
    .phy3_rx_rst_n(core_rst_n)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  int cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // flit contents
  function automatic logic [959:0] flit_beat(input int number, input int beat);
    logic [959:0] value;
    for (int w = 0; w < 30; w++)
      value[32*w +: 32] = {number[15:0], 8'(beat), 8'(w)} ^ 32'h3C5A_0000;
    if (beat == 0)
      value[31:0] = 32'hDEAD_BEEF;
    return value;
  endfunction

  // fabric transmit model
  bit tx_enable = 1'b0;
  int tx_limit = 0;
  int tx_sent = 0;
  int tx_beat = -1;
  int tx_start [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_start.delete();
      tx_beat = -1;
      fab_tx_valid <= 1'b0;
      fab_tx_first <= 1'b0;
    end else begin
      if (fab_tx_credit)
        tx_start.push_back(cycle + FABRIC_DELAY);
      if (tx_beat >= 0 && tx_beat < 3) begin
        tx_beat++;
      end else if (tx_enable && tx_sent < tx_limit && tx_start.size() > 0 && tx_start[0] <= cycle + 1) begin
        void'(tx_start.pop_front());
        tx_beat = 0;
        tx_sent++;
      end else begin
        tx_beat = -1;
      end
      fab_tx_valid <= tx_beat >= 0;
      fab_tx_first <= tx_beat == 0;
      fab_tx_data <= (tx_beat >= 0) ? flit_beat(tx_sent - 1, tx_beat) : '0;
    end
  end

  // fabric receive model
  bit rx_enable = 1'b0;
  int rx_count = 0;
  int rx_beat = -1;
  int rx_credit_due [$];
  int rx_initial = 0;
  int rx_errors = 0;
  int rx_first_cycle [$];
  int rx_credit_given = 0;
  int rx_credit_release = 0;
  int rx_initial_credit = 2;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_credit_due.delete();
      rx_initial = rx_initial_credit;
      rx_beat = -1;
      rx_credit_given = 0;
      fab_rx_credit <= 1'b0;
    end else begin
      if (fab_rx_valid) begin
        if (fab_rx_first) begin
          if (rx_beat >= 0 && rx_beat < 3)
            rx_errors++;
          rx_beat = 0;
          rx_first_cycle.push_back(cycle);
        end else begin
          rx_beat++;
        end
        if (rx_beat > 3 || fab_rx_data !== (rx_beat == 0 ? {flit_beat(rx_count, 0)[959:32], 32'd0} : flit_beat(rx_count, rx_beat))) begin
          if (rx_errors < 5)
            $display("receive mismatch: flit %0d beat %0d at %0t", rx_count, rx_beat, $time);
          rx_errors++;
        end
        if (rx_beat == 3) begin
          rx_count++;
          rx_credit_due.push_back(cycle + FABRIC_DELAY);
        end
      end else if (rx_beat >= 0 && rx_beat < 3) begin
        rx_errors++;
        rx_beat = -1;
      end
      fab_rx_credit <= 1'b0;
      if (rx_enable && rx_initial > 0) begin
        fab_rx_credit <= 1'b1;
        rx_initial--;
        rx_credit_given++;
      end else if (rx_credit_due.size() > 0 && rx_credit_due[0] <= cycle + 1 && rx_credit_release <= cycle + 1) begin
        void'(rx_credit_due.pop_front());
        fab_rx_credit <= 1'b1;
        rx_credit_given++;
      end
    end
  end

  // slots at the partition pins and nak headers at the u_fec0 pins
  int data_slots = 0;
  int idle_slots = 0;
  int nak_header_cycle = -1;
  int nak_header_seq = -1;
  int nak_latency [$];
  int rx_first_phase [$];
  int ready_cycle = -1;
  int start_cycle = -1;
  int start_waits [$];
  int hold_headers = 0;
  int hold_naks = 0;
  int timer_rewinds = 0;
  int searches = 0;
  int settle_wait;
  int data_next_unkept = 0;
  int losses_outside_aligned = 0;
  int fresh_with_state = 0;

  always @(posedge core_clk) begin
    if (dut.lk_tx_first[0] && !dut.lk_tx_train[0]) begin
      if (dut.lk_tx_data[1:0] == 2'd1)
        data_slots++;
      else
        idle_slots++;
      if (nak_header_cycle >= 0 && dut.lk_tx_data[1:0] == 2'd1 && dut.lk_tx_data[15:8] == 8'(nak_header_seq)) begin
        nak_latency.push_back(cycle - nak_header_cycle);
        nak_header_cycle = -1;
      end
    end
    if (dut.lk_rx_first[0] && !dut.lk_rx_train[0]) begin
      rx_first_phase.push_back(dut.phase);
      if (dut.lk_rx_status == 16'h0 && dut.lk_rx_data[2] && nak_header_cycle < 0) begin
        nak_header_cycle = cycle;
        nak_header_seq = dut.lk_rx_data[23:16];
      end
    end
    if (dut.lk_tx_first[0] && !dut.lk_tx_train[0] && dut.lk_tx_data[3]) begin
      if (dut.lk_tx_data[2])
        hold_naks++;
      else
        hold_headers++;
    end
    if (dut.u_replay.timer_rewinds)
      timer_rewinds++;
    if (dut.lk_tx_search[0])
      searches++;
    // kept = 1 in every data_next, a loss taken only in aligned, and nothing sent or delivered
    // while kept = 0
    if (dut.lk_tx_first[0] && dut.lk_tx_train[0] && dut.lk_tx_flags[2] && !dut.lk_tx_flags[1])
      data_next_unkept++;
    if (dut.state_loss && dut.link_state != 2'd1)
      losses_outside_aligned++;
    if (!dut.u_train.kept && (dut.u_replay.next_new != 8'd0 || dut.u_link_rx.expected != 8'd0))
      fresh_with_state++;
    if (&dut.lk_rx_ready && ready_cycle < 0)
      ready_cycle = cycle;
    if (dut.lk_tx_rd_start[0] && start_cycle < 0)
      start_cycle = cycle;
  end

  `include "axi_master.svh"

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response, input string what);
    logic [31:0] data;
    logic [1:0] result;
    axi_read(address, data, result);
    check(data === value && result === response,
          $sformatf("%s: read 0x%03h gave 0x%08h/%0d, expected 0x%08h/%0d", what, address, data, result, value, response));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input logic [1:0] response, input string what);
    logic [1:0] result;
    axi_write(address, value, strobe, result);
    check(result === response, $sformatf("%s: write 0x%03h gave %0d, expected %0d", what, address, result, response));
  endtask

  // resets
  task automatic reset_all();
    tx_enable = 1'b0;
    rx_enable = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (20)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    tx_sent = 0;
    rx_count = 0;
    rx_errors = 0;
    rx_first_cycle.delete();
    data_slots = 0;
    idle_slots = 0;
    nak_header_cycle = -1;
    nak_latency.delete();
    rx_first_phase.delete();
    ready_cycle = -1;
    start_cycle = -1;
    hold_headers = 0;
    hold_naks = 0;
    timer_rewinds = 0;
    searches = 0;
    rx_credit_release = 0;
    repeat (8)
      @(negedge core_clk);

    // the first search waits REPLAY.timer cycles (512 from reset) after the core reset
    settle_wait = 8;
    while (searches == 0 && settle_wait < 700) begin
      @(negedge core_clk);
      settle_wait++;
    end
    check(searches == 1 && settle_wait >= 512, $sformatf("first search %0d cycles after the core reset", settle_wait));
  endtask

  task automatic wait_link_up(input int limit, input string what);
    int waited;
    waited = 0;
    while (!fab_link_up && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    check(fab_link_up === 1'b1, $sformatf("%s: link up within %0d cycles", what, limit));
  endtask

  // a reset, then traffic both ways until the link is up
  task automatic start_traffic(input int limit, input string what);
    reset_all();
    tx_limit = limit;
    tx_enable = 1'b1;
    rx_enable = 1'b1;
    wait_link_up(400, what);
  endtask

  task automatic wait_flits(input int count, input int limit);
    int waited;
    waited = 0;
    while (rx_count < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // tests
  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] response;
    int high;
    int low;

    reset_all();

    high = 0;
    low = 0;
    for (int i = 0; i < 16; i++) begin
      @(negedge core_clk);
      if (axi_clk_phase)
        high++;
      else
        low++;
    end
    check(high == 8 && low == 8, "axi_clk_phase alternates");

    expect_read(12'h000, 32'h0000_0000, 2'b00, "CTRL reset");
    expect_read(12'h004, 32'hFFFF_FFFF, 2'b00, "LANE_EN_LO reset");
    expect_read(12'h008, 32'hFFFF_FFFF, 2'b00, "LANE_EN_HI reset");
    expect_read(12'h00C, 32'h0200_0008, 2'b00, "REPLAY reset");
    expect_read(12'h010, 32'h0000_0004, 2'b00, "LOCK reset");
    // the first training counts a state loss, so that counter is left out
    for (int i = 0; i < 6; i++)
      expect_read(12'h020 + 12'(4 * i), 32'h0, 2'b00, "counter reset");

    expect_write(12'h00C, 32'h1234_5678, 4'b1111, 2'b00, "REPLAY write");
    expect_read(12'h00C, 32'h1234_0078, 2'b00, "REPLAY readback");
    expect_write(12'h00C, 32'hABCD_EF99, 4'b0001, 2'b00, "REPLAY byte 0");
    expect_read(12'h00C, 32'h1234_0099, 2'b00, "REPLAY strobe");
    expect_write(12'h00C, 32'hABCD_EF99, 4'b1000, 2'b00, "REPLAY byte 3");
    expect_read(12'h00C, 32'hAB34_0099, 2'b00, "REPLAY strobe 3");
    expect_write(12'h010, 32'hFFFF_FFF0, 4'b1111, 2'b00, "LOCK write");
    expect_read(12'h010, 32'h0000_0000, 2'b00, "LOCK readback");
    check(dut.cfg_loss_limit == 4'h1, "loss limit 0 acts as 1");
    expect_write(12'h010, 32'h0000_0007, 4'b0001, 2'b00, "LOCK write 7");
    check(dut.cfg_loss_limit == 4'h7, "loss limit to partitions");

    expect_write(12'h014, 32'hFFFF_FFFF, 4'b1111, 2'b00, "STATUS write is ignored");
    expect_write(12'h018, 32'h0, 4'b1111, 2'b10, "unmapped write");
    expect_write(12'h00D, 32'h0, 4'b1111, 2'b10, "unaligned write");
    expect_read(12'h01C, 32'h0, 2'b10, "unmapped read");
    expect_read(12'h040, 32'h0, 2'b10, "read past the counters");
    expect_read(12'h006, 32'h0, 2'b10, "unaligned read");
    expect_read(12'h800, 32'h0, 2'b10, "high address");
    expect_read(12'h00C, 32'hAB34_0099, 2'b00, "REPLAY after errors");

    // write and read offered together, the read returns the written value
    axi_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h008;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h5555_AAAA;
    s_axi_wstrb = 4'b1111;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h008;
    fork
      begin
        while (!(s_axi_awready && s_axi_wready))
          axi_cycle();
        check(s_axi_arready === 1'b0, "read not taken with the write");
        @(negedge core_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      begin
        while (!s_axi_rvalid)
          axi_cycle();
        data = s_axi_rdata;
        check(data == 32'h5555_AAAA && s_axi_rresp == 2'b00, $sformatf("read after simultaneous write gave 0x%08h", data));
      end
      begin
        axi_cycle();
        while (!s_axi_arready)
          axi_cycle();
        @(negedge core_clk);
        s_axi_arvalid = 1'b0;
      end
    join
    @(negedge core_clk);
    check(dut.cfg_lane_en[63:32] == 32'h5555_AAAA, "LANE_EN_HI drives the partitions");
    expect_write(12'h008, 32'hFFFF_FFFF, 4'b1111, 2'b00, "LANE_EN_HI restore");

    // ready held low in a core reset, registers back to reset values
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4)
      @(negedge core_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h00C;
    high = 0;
    repeat (24) begin
      @(negedge core_clk);
      if (s_axi_arready || s_axi_awready || s_axi_wready)
        high++;
    end
    check(high == 0, "ready low during core reset");
    core_rst_n = 1'b1;
    while (!s_axi_arready)
      axi_cycle();
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid)
      axi_cycle();
    check(s_axi_rdata == 32'h0200_0008 && s_axi_rresp == 2'b00, "REPLAY back to reset value after core reset");
    @(negedge core_clk);

    // core reset between acceptance and response
    axi_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 12'h00C;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h0100_0001;
    s_axi_wstrb = 4'b1111;
    while (!(s_axi_awready && s_axi_wready))
      axi_cycle();
    core_rst_n = 1'b0;
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid)
      axi_cycle();
    check(s_axi_bresp == 2'b10, "accepted write ends with SLVERR in core reset");
    @(negedge core_clk);
    repeat (20)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8)
      @(negedge core_clk);
    expect_read(12'h00C, 32'h0200_0008, 2'b00, "REPLAY after reset during write");

    // valid outputs drop within 8 core cycles of an axi reset, registers keep their values
    expect_write(12'h00C, 32'h0300_0005, 4'b1111, 2'b00, "REPLAY before axi reset");
    axi_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h00C;
    s_axi_rready = 1'b0;
    while (!s_axi_rvalid)
      axi_cycle();
    axi_rst_n = 1'b0;
    high = 0;
    repeat (8) begin
      @(negedge core_clk);
      if (s_axi_rvalid)
        high++;
    end
    check(!s_axi_rvalid, $sformatf("rvalid falls within 8 core cycles of axi reset (%0d cycles high)", high));
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    low = 0;
    repeat (16) begin
      @(negedge core_clk);
      if (axi_clk_phase)
        low++;
    end
    check(low == 8, "axi clock runs through axi reset");
    axi_rst_n = 1'b1;
    repeat (8)
      @(negedge core_clk);
    expect_read(12'h00C, 32'h0300_0005, 2'b00, "REPLAY kept through axi reset");
    expect_write(12'h00C, 32'h0200_0008, 4'b1111, 2'b00, "REPLAY restore");
  endtask

  task automatic test_stream(input int ready_skew, input bit inject, input int flits);
    int first;
    int last;
    int skew_cycles;

    for (int m = 0; m < 4; m++)
      ready_delay[m] = ready_skew;
    reset_all();
    tx_limit = flits;
    tx_enable = 1'b1;
    rx_enable = 1'b1;
    wait_link_up(400, $sformatf("skew %0d", ready_skew));
    skew_cycles = start_cycle - ready_cycle;

    if (inject) begin
      wait_flits(20, 400);
      corrupt_slots[ready_skew] = 1;
      wait_flits(40, 600);
      check(nak_latency.size() >= 1, $sformatf("skew %0d: nak seen and replayed", ready_skew));
      if (nak_latency.size() >= 1)
        check(nak_latency[0] == 6 && nak_latency[0] <= NAK_BOUND,
              $sformatf("skew %0d: nak header at the u_fec0 pins to the first replayed slice at the partition pins in %0d cycles",
                        ready_skew, nak_latency[0]));
      start_waits.push_back(skew_cycles);
      $display("skew %0d: start wait %0d cycles, nak header to replayed first slice %0d cycles",
               ready_skew, skew_cycles, nak_latency.size() ? nak_latency[0] : -1);
    end

    wait_flits(flits, 40 * flits + 2000);
    check(rx_count == flits && rx_errors == 0,
          $sformatf("skew %0d: %0d of %0d flits in order, %0d errors", ready_skew, rx_count, flits, rx_errors));

    if (!inject && rx_first_cycle.size() >= flits) begin
      first = rx_first_cycle[20];
      last = rx_first_cycle[flits - 1];
      check(last - first == 4 * (flits - 21), $sformatf("full rate: %0d flits in %0d cycles", flits - 21, last - first));
    end

    for (int i = 0; i < rx_first_phase.size(); i++) begin
      if (rx_first_phase[i] != 2) begin
        check(1'b0, $sformatf("skew %0d: lk_rx_first at transmit phase %0d", ready_skew, rx_first_phase[i]));
        break;
      end
    end
  endtask

  task automatic test_latency();
    int tx_first_pin;
    int rx_first_port;
    start_traffic(4, "latency");
    fork
      begin
        @(posedge core_clk);
        while (!(dut.lk_rx_first[0] && dut.lk_rx_data[1:0] == 2'd1))
          @(posedge core_clk);
        tx_first_pin = cycle;
        while (!fab_rx_first)
          @(posedge core_clk);
        rx_first_port = cycle;
      end
    join
    check(rx_first_port - tx_first_pin == 2, $sformatf("L_fab is %0d cycles", rx_first_port - tx_first_pin));
    wait_flits(4, 400);
  endtask

  task automatic test_counters();
    logic [31:0] data;
    logic [1:0] response;
    start_traffic(60, "counters");
    wait_flits(10, 400);
    corrupt_slots[1] = 1;
    corrupt_slots[2] = 1;
    wait_flits(60, 2000);
    check(rx_count == 60 && rx_errors == 0, "counters: flits delivered");
    expect_read(12'h028, 32'd2, 2'b00, "CNT_CRC counts both modules");
    axi_read(12'h02C, data, response);
    check(data >= 1, $sformatf("CNT_NAK %0d", data));
    axi_read(12'h030, data, response);
    check(data >= 1, $sformatf("CNT_REWIND %0d", data));
    expect_read(12'h034, 32'd0, 2'b00, "CNT_RETRAIN");
    expect_read(12'h038, 32'd1, 2'b00, "CNT_STATE_LOSS after the first training");
    expect_read(12'h014, 32'h0000_05FF, 2'b00, "STATUS in the data phase after a state loss");
    expect_write(12'h028, 32'h0, 4'b0000, 2'b00, "clear CNT_CRC");
    expect_read(12'h028, 32'd0, 2'b00, "CNT_CRC cleared");

    // retrain from software, link comes back keeping its state
    expect_write(12'h000, 32'h2, 4'b0001, 2'b00, "CTRL.retrain");
    wait_link_up(600, "retrain");
    expect_read(12'h034, 32'd1, 2'b00, "CNT_RETRAIN after a retrain");
    expect_read(12'h038, 32'd1, 2'b00, "no state loss when both keep state");

    // a disabled lane keeps the link in training
    expect_write(12'h004, 32'hFFFF_FFFE, 4'b1111, 2'b00, "disable a lane");
    repeat (20)
      @(negedge core_clk);
    check(!fab_link_up, "lane disabled drops the link");
    expect_read(12'h014, 32'h0000_02F0, 2'b00, "STATUS with a lane disabled");
    expect_write(12'h004, 32'hFFFF_FFFF, 4'b1111, 2'b00, "enable the lane");
    wait_link_up(600, "lane enabled");

    // loss of lock retrains
    drop_lock[3] = 1'b1;
    @(negedge core_clk);
    drop_lock[3] = 1'b0;
    repeat (10)
      @(negedge core_clk);
    check(!fab_link_up, "lock loss drops the link");
    wait_link_up(600, "after lock loss");
    expect_read(12'h034, 32'd3, 2'b00, "CNT_RETRAIN counts every entry after the first");
  endtask

  task automatic test_credit();
    logic [31:0] data;
    logic [1:0] response;
    start_traffic(80, "credit");
    wait_flits(20, 400);
    rx_credit_release = cycle + 300;
    wait_flits(80, 4000);
    check(rx_count == 80 && rx_errors == 0, $sformatf("credit: %0d of 80 flits in order, %0d errors", rx_count, rx_errors));
    check(hold_headers > 0 && hold_naks == 1, $sformatf("credit: %0d headers with hold, %0d naks with hold", hold_headers, hold_naks));
    axi_read(12'h030, data, response);
    check(data >= 1, $sformatf("credit: CNT_REWIND %0d", data));
    expect_read(12'h034, 32'd0, 2'b00, "credit: no retrain");
  endtask

  task automatic test_timer();
    logic [31:0] data;
    logic [1:0] response;
    reset_all();
    expect_write(12'h00C, 32'h00C8_0008, 4'b1111, 2'b00, "timer: REPLAY.timer 200");
    tx_limit = 100;
    tx_enable = 1'b1;
    rx_enable = 1'b1;
    wait_link_up(400, "timer");
    wait_flits(20, 400);
    // longer than the loop, so the nak itself is lost and only the timer recovers
    corrupt_slots[0] = 40;
    wait_flits(100, 8000);
    check(rx_count == 100 && rx_errors == 0, $sformatf("timer: %0d of 100 flits in order, %0d errors", rx_count, rx_errors));
    check(timer_rewinds >= 1, $sformatf("timer: %0d timer rewinds", timer_rewinds));
    expect_read(12'h034, 32'd0, 2'b00, "timer: no retrain");
  endtask

  task automatic test_limit();
    logic [31:0] data;
    logic [1:0] response;
    reset_all();
    expect_write(12'h00C, 32'h0040_0001, 4'b1111, 2'b00, "limit: REPLAY.timer 64, limit 1");
    tx_limit = 60;
    tx_enable = 1'b1;
    rx_enable = 1'b1;
    wait_link_up(400, "limit");
    wait_flits(10, 400);
    corrupt_slots[2] = 300;
    wait_flits(60, 20000);
    check(rx_count == 60 && rx_errors == 0, $sformatf("limit: %0d of 60 flits in order, %0d errors", rx_count, rx_errors));
    axi_read(12'h034, data, response);
    check(data >= 1, $sformatf("limit: CNT_RETRAIN %0d", data));
    expect_read(12'h038, 32'd1, 2'b00, "limit: state kept through the retrains");
    check(fab_link_up === 1'b1, "limit: link up again");
  endtask


  // a payload that carries the marker on every lane of one module, then of all four, is a
  // normal flit in the data phase
  task automatic test_marker_payload();
    logic [31:0] data;
    logic [1:0] response;
    start_traffic(60, "marker payload");
    wait_flits(10, 400);
    marker_slots[1] = 1;
    wait_flits(30, 600);
    for (int m = 0; m < 4; m++)
      marker_slots[m] = 1;
    wait_flits(60, 2000);
    check(rx_count == 60 && rx_errors == 0, $sformatf("marker payload: %0d of 60 flits in order, %0d errors", rx_count, rx_errors));
    check(marker_slots[0] == 0 && marker_slots[1] == 0, "marker payload: both flits read");
    expect_read(12'h02C, 32'd0, 2'b00, "marker payload: no NAK");
    expect_read(12'h034, 32'd0, 2'b00, "marker payload: no retrain");
    expect_read(12'h030, 32'd0, 2'b00, "marker payload: no rewind");
    check(fab_link_up === 1'b1, "marker payload: link stays up");
  endtask

  // a codeword that is training and fails its decode on every module retrains the link, on
  // one module it is a bad flit
  task automatic test_training_in_data();
    start_traffic(60, "training in data");
    wait_flits(10, 400);
    training_slots[2] = 1;
    wait_flits(25, 600);
    expect_read(12'h034, 32'd0, 2'b00, "training on one module: no retrain");
    for (int m = 0; m < 4; m++)
      training_slots[m] = 1;
    wait_flits(60, 3000);
    check(rx_count == 60 && rx_errors == 0, $sformatf("training in data: %0d of 60 flits in order, %0d errors", rx_count, rx_errors));
    expect_read(12'h034, 32'd1, 2'b00, "training on every module retrains");
    expect_read(12'h038, 32'd1, 2'b00, "training in data: state kept");
    expect_read(12'h024, 32'd0, 2'b00, "training in data: training codewords are not counted");
    check(fab_link_up === 1'b1, "training in data: link up again");
  endtask

  // a codeword start that is not training on every module after the first training one, before
  // the partner's data_next, retrains; one ahead of the first training one is passed over
  task automatic test_lost_stream();
    reset_all();
    untrain_at[3] = 0;
    tx_limit = 20;
    tx_enable = 1'b1;
    rx_enable = 1'b1;
    wait_link_up(400, "leading codeword");
    wait_flits(20, 1000);
    check(untrain_at[3] == -1, "leading codeword: read");
    expect_read(12'h034, 32'd0, 2'b00, "leading codeword: no retrain");

    reset_all();
    untrain_at[0] = 2;
    tx_limit = 20;
    tx_enable = 1'b1;
    rx_enable = 1'b1;
    wait_link_up(800, "lost stream");
    wait_flits(20, 1000);
    check(rx_count == 20 && rx_errors == 0, $sformatf("lost stream: %0d of 20 flits in order, %0d errors", rx_count, rx_errors));
    check(untrain_at[0] == -1, "lost stream: read");
    expect_read(12'h034, 32'd1, 2'b00, "lost stream: retrain");
    expect_read(12'h038, 32'd1, 2'b00, "lost stream: one loss of state");
    expect_read(12'h014, 32'h0000_05FF, 2'b00, "lost stream: STATUS");
  endtask

  // ready slots apart: every module searches again and the link comes up
  task automatic test_pick_apart();
    reset_all();
    for (int i = 0; i < 20 && searches == 0; i++)
      @(negedge core_clk);
    check(searches == 1, "pick apart: first search done");
    ready_offset[1] = 100;
    tx_limit = 20;
    tx_enable = 1'b1;
    rx_enable = 1'b1;
    wait_link_up(1000, "pick apart");
    check(searches >= 2, $sformatf("pick apart: %0d searches", searches));
    wait_flits(20, 1000);
    check(rx_count == 20 && rx_errors == 0, $sformatf("pick apart: %0d of 20 flits in order, %0d errors", rx_count, rx_errors));
    expect_read(12'h034, 32'd0, 2'b00, "pick apart: not a retrain");
    ready_offset[1] = 0;
  endtask

  // credit beyond 255 flits, and saturation of the count
  task automatic test_credit_wide();
    rx_initial_credit = 300;
    reset_all();
    rx_credit_release = 1 << 30;
    rx_enable = 1'b1;
    repeat (320)
      @(negedge core_clk);
    tx_limit = 300;
    tx_enable = 1'b1;
    wait_flits(300, 4000);
    check(rx_count == 300 && rx_errors == 0, $sformatf("credit 300: %0d of 300 flits in order, %0d errors", rx_count, rx_errors));

    rx_initial_credit = 65540;
    reset_all();
    rx_credit_release = 1 << 30;
    rx_enable = 1'b1;
    repeat (65560)
      @(negedge core_clk);
    check(dut.u_link_rx.credits == 16'hFFFF && rx_initial == 0,
          $sformatf("credit count saturates at 65535 (%0d)", dut.u_link_rx.credits));
    tx_limit = 2;
    tx_enable = 1'b1;
    wait_flits(2, 1000);
    check(rx_count == 2 && dut.u_link_rx.credits == 16'hFFFD, $sformatf("credit: 2 flits from a full count, %0d left", dut.u_link_rx.credits));
    rx_initial_credit = 2;
  endtask

  initial begin
    repeat (10)
      @(negedge core_clk);
    test_axi();
    test_latency();
    test_stream(0, 1'b0, 200);
    for (int skew = 0; skew < 4; skew++)
      test_stream(skew, 1'b1, 80);
    begin
      bit [3:0] seen;
      seen = 4'h0;
      foreach (start_waits[i])
        seen[start_waits[i] % 4] = 1'b1;
      check(seen == 4'hF, $sformatf("read start delays cover the four phases (%b)", seen));
    end
    test_credit();
    test_timer();
    test_limit();
    test_counters();
    test_marker_payload();
    test_training_in_data();
    test_lost_stream();
    test_pick_apart();
    test_credit_wide();
    check(data_next_unkept == 0, $sformatf("data_next sent with kept = 0 %0d times", data_next_unkept));
    check(losses_outside_aligned == 0, $sformatf("loss of state taken outside aligned %0d times", losses_outside_aligned));
    check(fresh_with_state == 0, $sformatf("kept = 0 with a sequence number past 0 in %0d cycles", fresh_with_state));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
