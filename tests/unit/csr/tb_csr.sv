`timescale 1ns / 1ps

module tb;

`ifdef CSR_BYTE_COUNTER
  localparam int COUNTERS = 8;
`else
  localparam int COUNTERS = 7;
`endif
  localparam logic [11:0] CNT_BASE = 12'h020;
  localparam logic [11:0] CNT_BYTES_CORRECTED = 12'h03C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] DEPOSIT = 32'hFFFF_FFFA;

  localparam string NAMES [8] = '{"CNT_CORRECTED", "CNT_UNCORRECTABLE", "CNT_CRC", "CNT_NAK", "CNT_REWIND",
                                  "CNT_RETRAIN", "CNT_STATE_LOSS", "CNT_BYTES_CORRECTED"};
  localparam int INPUT_WIDTH [8] = '{3, 3, 3, 1, 1, 1, 1, 4};

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [63:0] cfg_lane_en;
  logic [7:0]  cfg_replay_limit;
  logic [15:0] cfg_replay_timer;
  logic [3:0]  cfg_loss_limit;
  logic        ctrl_retrain;
  logic [2:0]  count_corrected = '0;
  logic [2:0]  count_uncorrectable = '0;
  logic [2:0]  count_crc = '0;
  logic        count_nak = 1'b0;
  logic        count_rewind = 1'b0;
  logic        count_retrain = 1'b0;
  logic        count_state_loss = 1'b0;
  logic [3:0]  count_bytes = '0;

  always #0.5 core_clk = ~core_clk;

  // axi clock divided from core_clk as the top does it
  // the gate's enable is taken at the falling edge, as the clock gate's latch does, so that
  // axi_clk rises with the core edge that ends a cycle with axi_clk_phase high
  logic divider_enable = 1'b0;
  logic axi_clk_phase = 1'b0;
  logic gate_enable = 1'b0;
  logic axi_clk;

  always @(posedge core_clk) begin
    divider_enable <= !divider_enable;
    axi_clk_phase <= !divider_enable;
  end

  always @(negedge core_clk)
    gate_enable <= divider_enable;

  assign axi_clk = core_clk & gate_enable;

  d2d_csr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .axi_clk_phase(axi_clk_phase),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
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
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .cfg_lane_en(cfg_lane_en),
    .cfg_replay_limit(cfg_replay_limit),
    .cfg_replay_timer(cfg_replay_timer),
    .cfg_loss_limit(cfg_loss_limit),
    .ctrl_retrain(ctrl_retrain),
    .status(11'h0),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable),
    .count_crc(count_crc),
    .count_nak(count_nak),
    .count_rewind(count_rewind),
    .count_retrain(count_retrain),
`ifdef CSR_BYTE_COUNTER
    .count_state_loss(count_state_loss),
    .count_bytes(count_bytes)
`else
    .count_state_loss(count_state_loss)
`endif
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

  // core cycles from the release of core_rst_n
  int cycle = 0;

  always @(posedge core_clk)
    if (core_rst_n)
      cycle <= cycle + 1;

  `include "axi_master.svh"

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response,
                             input string what);
    logic [31:0] data;
    logic [1:0] result;
    axi_read(address, data, result);
    check(data === value && result === response,
          $sformatf("%s: read 0x%03h gave 0x%08h/%0d, expected 0x%08h/%0d", what, address, data, result, value, response));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response,
                              input string what);
    logic [1:0] result;
    axi_write(address, value, 4'hF, result);
    check(result === response, $sformatf("%s: write 0x%03h gave %0d, expected %0d", what, address, result, response));
  endtask

  // counter inputs
  task automatic drive(input int index, input int value);
    case (index)
      0: count_corrected = 3'(value);
      1: count_uncorrectable = 3'(value);
      2: count_crc = 3'(value);
      3: count_nak = 1'(value);
      4: count_rewind = 1'(value);
      5: count_retrain = 1'(value);
      6: count_state_loss = 1'(value);
      default: count_bytes = 4'(value);
    endcase
  endtask

  task automatic pulse(input int index, input int value, input int cycles);
    @(negedge core_clk);
    drive(index, value);
    repeat (cycles)
      @(negedge core_clk);
    drive(index, 0);
    repeat (3)
      @(negedge core_clk);
  endtask

  // the deposit is made at a falling edge, with the counter's input low for three cycles,
  // so the next rising edge adds nothing and the register keeps the value. The simulator
  // may warn of a second writer of counter, which is this assignment.
  task automatic deposit(input int index, input logic [31:0] value);
    @(negedge core_clk);
    dut.counter[index] = value;
  endtask

  function automatic logic [11:0] counter_address(input int index);
    return CNT_BASE + 12'(4 * index);
  endfunction

  function automatic logic [31:0] saturated(input logic [31:0] value, input int increment);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(increment);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // saturation of one counter
  task automatic test_saturation(input int index);
    logic [11:0] address;
    logic [31:0] expected;
    int largest;

    address = counter_address(index);
    largest = (1 << INPUT_WIDTH[index]) - 1;
    expect_read(address, 32'h0, OKAY, $sformatf("%s at zero", NAMES[index]));

    deposit(index, DEPOSIT);
    $display("%s deposited 0x%08h at the falling edge of core cycle %0d", NAMES[index], DEPOSIT, cycle);
    expect_read(address, DEPOSIT, OKAY, $sformatf("%s deposit", NAMES[index]));

    // single steps across the top
    expected = DEPOSIT;
    for (int step = 1; step <= 8; step++) begin
      pulse(index, 1, 1);
      expected = saturated(expected, 1);
      expect_read(address, expected, OKAY, $sformatf("%s step %0d from 0x%08h", NAMES[index], step, DEPOSIT));
    end

    // largest input for 16 cycles in a row, then idle
    pulse(index, largest, 16);
    expect_read(address, 32'hFFFF_FFFF, OKAY, $sformatf("%s after 16 cycles of %0d", NAMES[index], largest));
    repeat (40)
      @(negedge core_clk);
    expect_read(address, 32'hFFFF_FFFF, OKAY, $sformatf("%s held after idle", NAMES[index]));

    // every increment from 0xFFFF_FFFE
    for (int value = 1; value <= largest; value++) begin
      deposit(index, 32'hFFFF_FFFE);
      pulse(index, value, 1);
      expect_read(address, 32'hFFFF_FFFF, OKAY, $sformatf("%s 0xFFFFFFFE + %0d", NAMES[index], value));
    end

    // clear, and the counter counts from zero again
    expect_write(address, 32'h0, OKAY, $sformatf("%s clear", NAMES[index]));
    expect_read(address, 32'h0, OKAY, $sformatf("%s cleared", NAMES[index]));
    pulse(index, largest, 1);
    expect_read(address, 32'(largest), OKAY, $sformatf("%s counts after saturation", NAMES[index]));
    expect_write(address, 32'hFFFF_FFFF, OKAY, $sformatf("%s clear", NAMES[index]));

    for (int other = 0; other < COUNTERS; other++)
      if (other != index)
        expect_read(counter_address(other), 32'h0, OKAY, $sformatf("%s untouched by %s", NAMES[other], NAMES[index]));
  endtask

`ifdef CSR_BYTE_COUNTER
  // increments of 0 to 8, one at a time and back to back
  task automatic test_byte_increments();
    logic [31:0] expected;

    expect_write(CNT_BYTES_CORRECTED, 32'h0, OKAY, "CNT_BYTES_CORRECTED clear");
    expected = 0;
    for (int value = 0; value <= 8; value++) begin
      pulse(7, value, 1);
      expected += value;
      expect_read(CNT_BYTES_CORRECTED, expected, OKAY, $sformatf("CNT_BYTES_CORRECTED after +%0d", value));
    end

    @(negedge core_clk);
    for (int value = 0; value <= 8; value++) begin
      count_bytes = 4'(value);
      @(negedge core_clk);
    end
    count_bytes = 4'd0;
    expected += 36;
    expect_read(CNT_BYTES_CORRECTED, expected, OKAY, "CNT_BYTES_CORRECTED after 0 to 8 back to back");
  endtask

  // a clear in the core cycle of an increment
  // the write is taken at the axi edge that ends the cycle in which awready is seen; the input
  // is driven in that cycle, so its registered increment meets write_strobe in the next one
  task automatic test_byte_clear(input int value, input logic [31:0] data);
    logic [31:0] start_value;
    logic [31:0] mux;
    logic [31:0] landed;
    logic [1:0] response;
    bit strobe;

    pulse(7, 5, 3);
    start_value = 32'd15;
    expect_read(CNT_BYTES_CORRECTED, start_value, OKAY, $sformatf("clear with +%0d: start", value));

    fork
      axi_write(CNT_BYTES_CORRECTED, data, 4'hF, response);
      begin
        do
          @(negedge core_clk);
        while (!(s_axi_awvalid && s_axi_awready && axi_clk_phase));
        count_bytes = 4'(value);
        @(negedge core_clk);
        count_bytes = 4'd0;
        strobe = dut.write_strobe;
        mux = dut.read_value;
        @(negedge core_clk);
        landed = dut.counter[7];
      end
    join

    check(response == OKAY, $sformatf("clear with +%0d: write 0x%08h answered %0d", value, data, response));
    check(strobe && landed == 32'(value),
          $sformatf("clear with +%0d: write_strobe %b, counter 0x%08h after the clear edge", value, strobe, landed));
    check(mux == start_value, $sformatf("clear with +%0d: read path in the clear cycle gave 0x%08h, expected 0x%08h",
                                        value, mux, start_value));
    expect_read(CNT_BYTES_CORRECTED, 32'(value), OKAY, $sformatf("clear 0x%08h with +%0d", data, value));
    expect_write(CNT_BYTES_CORRECTED, 32'h0, OKAY, "CNT_BYTES_CORRECTED clear");
  endtask

  // a read sampled at the edge on which an increment lands
  // the read is taken at the axi edge A and its data is sampled two core edges later; an input
  // driven in the core cycle that ends at A + delay lands at A + delay + 1, so delay 1 meets the read
  task automatic test_byte_read_race(input int delay, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;

    fork
      axi_read(CNT_BYTES_CORRECTED, data, response);
      begin
        do
          @(negedge core_clk);
        while (!(s_axi_arvalid && s_axi_arready && axi_clk_phase));
        repeat (delay)
          @(negedge core_clk);
        count_bytes = 4'd3;
        @(negedge core_clk);
        count_bytes = 4'd0;
      end
    join

    check(data == expected && response == OKAY,
          $sformatf("read with an increment %0d cycles after the handshake gave 0x%08h/%0d, expected 0x%08h", delay,
                    data, response, expected));
  endtask
`endif

  // address map edge
  task automatic test_map();
`ifdef CSR_BYTE_COUNTER
    expect_read(CNT_BYTES_CORRECTED, 32'h0, OKAY, "0x03C mapped");
    expect_write(CNT_BYTES_CORRECTED, 32'h1234_5678, OKAY, "0x03C mapped");
`else
    expect_read(CNT_BYTES_CORRECTED, 32'h0, SLVERR, "0x03C outside the map");
    expect_write(CNT_BYTES_CORRECTED, 32'h1234_5678, SLVERR, "0x03C outside the map");
`endif
    expect_read(12'h040, 32'h0, SLVERR, "0x040 outside the map");
    expect_read(12'h03E, 32'h0, SLVERR, "0x03E unaligned");
  endtask

  initial begin
    repeat (20)
      @(negedge core_clk);
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10)
      @(negedge core_clk);
    $display("%0d counters", COUNTERS);

    test_map();
    for (int index = 0; index < COUNTERS; index++)
      test_saturation(index);

`ifdef CSR_BYTE_COUNTER
    test_byte_increments();
    expect_write(CNT_BYTES_CORRECTED, 32'h0, OKAY, "CNT_BYTES_CORRECTED clear");
    for (int value = 0; value <= 8; value++)
      test_byte_clear(value, value[0] ? 32'hFFFF_FFFF : 32'(value) << 20);
    test_byte_read_race(0, 32'd3);
    expect_read(CNT_BYTES_CORRECTED, 32'd3, OKAY, "after the read race, delay 0");
    test_byte_read_race(1, 32'd3);
    expect_read(CNT_BYTES_CORRECTED, 32'd6, OKAY, "after the read race, delay 1");
`endif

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
