module reset_xcheck_d2d;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 16;
  localparam int CROSSING_CYCLES = 4;
  localparam int RUN_CYCLES = 2600;
  localparam int FLITS = 6;
  localparam logic [11:0] LOCK = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] CNT_CORRECTED = 12'h020;

  `include "reset_xcheck_ports.svh"
  `include "reset_xcheck_report.svh"

  lulua_d2d dut (.*);

  int core_cycle = 0;
  bit core_settled = 0;
  bit axi_settled = 0;
  bit [3:0] rx_settled = '0;
  bit fabric_up = 0;
  int tx_credits = 0;
  int rx_credits_owed = 0;
  int flits_sent = 0;
  int flits_delivered = 0;
  int link_rises = 0;
  logic link_up_last = 1'b0;

  // clocks
  // the receive clocks share the core frequency at their own phases
  logic [3:0] rx_clock = '0;
  logic [3:0] rx_reset_n = '0;
  realtime rx_phase [4] = '{0.13ns, 0.37ns, 0.61ns, 0.86ns};

  initial core_clk = 1'b0;
  always #0.5ns core_clk = ~core_clk;

  for (genvar m = 0; m < 4; m++) begin : g_rx_clock
    initial begin
      #(rx_phase[m]);
      forever #0.5ns rx_clock[m] = ~rx_clock[m];
    end
  end

  assign phy0_rx_clk = rx_clock[0];
  assign phy1_rx_clk = rx_clock[1];
  assign phy2_rx_clk = rx_clock[2];
  assign phy3_rx_clk = rx_clock[3];
  assign phy0_rx_rst_n = rx_reset_n[0];
  assign phy1_rx_rst_n = rx_reset_n[1];
  assign phy2_rx_rst_n = rx_reset_n[2];
  assign phy3_rx_rst_n = rx_reset_n[3];

  // phys in loopback, unknown while their receive reset is asserted
  always @(posedge rx_clock[0])
    phy0_rx_data <= #0.05ns rx_reset_n[0] ? phy0_tx_data : 'x;
  always @(posedge rx_clock[1])
    phy1_rx_data <= #0.05ns rx_reset_n[1] ? phy1_tx_data : 'x;
  always @(posedge rx_clock[2])
    phy2_rx_data <= #0.05ns rx_reset_n[2] ? phy2_tx_data : 'x;
  always @(posedge rx_clock[3])
    phy3_rx_data <= #0.05ns rx_reset_n[3] ? phy3_tx_data : 'x;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #0.1ns;
  endtask

  // outputs sampled mid-cycle once every reset has settled
  always @(negedge core_clk)
    if (core_settled && axi_settled && &rx_settled)
      check_cycle(core_cycle);

  always @(negedge core_clk) begin
    if (fab_link_up === 1'b1 && link_up_last !== 1'b1)
      link_rises++;
    link_up_last = fab_link_up;
  end

  // fabric
  // credits are counted at the edge that ends their cycle
  always @(posedge core_clk) begin
    if (fab_tx_credit === 1'b1)
      tx_credits++;
    if (fab_rx_valid === 1'b1 && fab_rx_first === 1'b1) begin
      flits_delivered++;
      rx_credits_owed++;
    end
    #0.1ns;
    if (fabric_up) begin
      fab_rx_credit = rx_credits_owed > 0;
      if (rx_credits_owed > 0)
        rx_credits_owed--;
    end
  end

  task automatic send_flit();
    for (int cycle = 0; tx_credits == 0; cycle++) begin
      if (cycle == 200) begin
        stall("fab_tx_credit", core_cycle);
        return;
      end
      core_cycles(1);
    end
    tx_credits--;
    for (int beat = 0; beat < 4; beat++) begin
      fab_tx_valid = 1'b1;
      fab_tx_first = beat == 0;
      fab_tx_data = {30{$urandom()}};
      if (beat == 0)
        fab_tx_data[31:0] = '0;
      core_cycles(1);
    end
    fab_tx_valid = 1'b0;
    fab_tx_first = 1'b0;
    fab_tx_data = 'x;
    flits_sent++;
  endtask

  task automatic fabric_idle();
    fabric_up = 0;
    fab_tx_valid = 1'b0;
    fab_tx_first = 1'b0;
    fab_rx_credit = 1'b0;
    tx_credits = 0;
    rx_credits_owed = 0;
  endtask

  task automatic fabric_start();
    rx_credits_owed = 2;
    fabric_up = 1;
  endtask

  task automatic wait_for_link();
    for (int cycle = 0; cycle < 1000; cycle++) begin
      if (fab_link_up === 1'b1)
        return;
      core_cycles(1);
    end
    stall("fab_link_up in loopback", core_cycle);
  endtask

  // axi master
  // an axi edge ends every core cycle in which axi_clk_phase is high
  function automatic bit axi_taken(input string handshake);
    case (handshake)
      "write": return s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      "response": return s_axi_bvalid === 1'b1;
      "read": return s_axi_arready === 1'b1;
      default: return s_axi_rvalid === 1'b1;
    endcase
  endfunction

  task automatic axi_wait(input string handshake, inout int edges);
    do begin
      @(posedge core_clk);
      if (axi_clk_phase === 1'b1)
        edges++;
    end while (!(axi_clk_phase === 1'b1 && axi_taken(handshake)) && edges < 64);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int edges = 0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_awprot = 3'b000;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    axi_wait("write", edges);
    #0.1ns;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    axi_wait("response", edges);
    if (edges >= 64)
      stall($sformatf("axi write of 0x%03h", address), core_cycle);
    else
      $display("activity: write 0x%03h = 0x%08h, response %0d", address, data, s_axi_bresp);
    #0.1ns;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int edges = 0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = 3'b000;
    axi_wait("read", edges);
    #0.1ns;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    axi_wait("data", edges);
    if (edges >= 64)
      stall($sformatf("axi read of 0x%03h", address), core_cycle);
    else
      $display("activity: read 0x%03h = 0x%08h, response %0d", address, s_axi_rdata, s_axi_rresp);
    #0.1ns;
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
  endtask

  task automatic axi_accesses();
    axi_write(LOCK, 32'h4);
    axi_read(STATUS);
    axi_read(LOCK);
    axi_read(CNT_CORRECTED);
  endtask

  // resets
  task automatic receive_reset(input int m);
    rx_reset_n[m] = 1'b0;
    repeat (RESET_CYCLES) @(posedge rx_clock[m]);
    #0.2ns rx_reset_n[m] = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge rx_clock[m]);
    repeat (CROSSING_CYCLES) @(posedge core_clk);
  endtask

  task automatic axi_reset();
    axi_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    axi_rst_n = 1'b1;
    core_cycles(SETTLE_CYCLES);
  endtask

  for (genvar m = 0; m < 4; m++) begin : g_rx_reset
    initial begin
      receive_reset(m);
      rx_settled[m] = 1;
    end
  end

  // power-up: the resets asserted, functional mode, every other input unknown
  initial begin
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;

    // assertions are held off until the reset has reached every register,
    // because disable iff on an unknown reset does not disable them
    $assertoff;

    // the fabric and the axi master are reset with the bridge and go idle
    // within four cycles
    core_cycles(4);
    fabric_idle();
    axi_idle();
    core_cycles(4);
    $asserton;

    // the axi divider takes its phase at this release, so axi_clk is unknown until then
    core_cycles(RESET_CYCLES - 8);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_cycles(SETTLE_CYCLES);
    core_settled = 1;
    axi_settled = 1;
    fabric_start();
    axi_accesses();

    wait_for_link();
    $display("activity: link up at cycle %0d", core_cycle);
    for (int flit = 0; flit < FLITS && stalls == 0; flit++)
      send_flit();
    core_cycles(200);

    // each reset alone
    axi_reset();
    axi_accesses();
    receive_reset(2);
    wait_for_link();
    $display("activity: link up again at cycle %0d after the receive reset", core_cycle);

    core_rst_n = 1'b0;
    fabric_idle();
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    core_cycles(SETTLE_CYCLES);
    fabric_start();
    wait_for_link();
    $display("activity: link up again at cycle %0d after the core reset", core_cycle);
    send_flit();
    axi_accesses();

    while (core_cycle < RUN_CYCLES)
      core_cycles(1);
    $display("activity: %0d flits sent, %0d delivered, %0d rises of fab_link_up", flits_sent, flits_delivered, link_rises);
    report();
    $finish;
  end

endmodule
