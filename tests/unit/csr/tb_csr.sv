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

  // axi clock, its phase and the axi domain's reset from the top's block
  // axi_clk rises with the core edge that ends a cycle with axi_clk_phase high. the core reset
  // reaches the register block straight from the bench
  logic axi_clk;
  logic axi_clk_phase;
  logic axi_rst_sync_n;

  d2d_clkrst clkrst (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(1'b0),
    .axi_clk(axi_clk),
    .axi_clk_phase(axi_clk_phase),
    .core_rst_sync_n(),
    .axi_rst_sync_n(axi_rst_sync_n)
  );

`ifdef CSR_CTRL_COUNTERS
  // from release 1.3 the top registers hold_counters for the register block
  logic hold_counters;
  logic hold_counters_next;

  always_ff @(posedge core_clk)
    hold_counters <= hold_counters_next;
`endif

  d2d_csr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_sync_n),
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
`ifdef CSR_CTRL_COUNTERS
    .hold_counters(hold_counters),
    .hold_counters_next(hold_counters_next),
`endif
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

  // retrain pulses and axi responses
  int retrain_cycles = 0;
  int responses = 0;
  bit answering = 0;

  always @(posedge core_clk) begin
    if (ctrl_retrain === 1'b1)
      retrain_cycles++;
    if ((s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) && !answering)
      responses++;
    answering <= s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1;
  end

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

`ifdef CSR_CTRL_COUNTERS
  // CTRL fields of release 1.3
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [31:0] HOLD = 32'h4;
  localparam logic [31:0] CLEAR = 32'h8;
  localparam int STEP [8] = '{3, 5, 6, 1, 1, 1, 1, 8};

  typedef logic [31:0] counter_set_t [8];

  // every counter's step, or none
  task automatic drive_all(input bit on);
    for (int index = 0; index < COUNTERS; index++)
      drive(index, on ? STEP[index] : 0);
  endtask

  task automatic deposit_all(input counter_set_t values);
    @(negedge core_clk);
    for (int index = 0; index < COUNTERS; index++)
      dut.counter[index] = values[index];
  endtask

  task automatic expect_all(input counter_set_t values, input string what);
    for (int index = 0; index < COUNTERS; index++)
      expect_read(counter_address(index), values[index], OKAY, $sformatf("%s: %s", what, NAMES[index]));
  endtask

  task automatic set_hold(input bit hold);
    expect_write(CTRL, hold ? HOLD : 32'h0, OKAY, "CTRL");
    expect_read(CTRL, hold ? HOLD : 32'h0, OKAY, "CTRL read back");
  endtask

  // a write with every counter's step driven for one cycle, offset cycles after the handshake is seen
  // at offset 0 the steps meet write_strobe, the cycle in which a write clears its counter, and the
  // counters are sampled on either side of the edge that ends that cycle
  bit race_on = 0;
  int race_offset = 0;
  int race_step = -1;
  bit race_strobe;
  counter_set_t race_before;
  counter_set_t race_after;

  always @(negedge core_clk)
    if (race_on) begin
      if (race_step < 0 && s_axi_awvalid && s_axi_awready && axi_clk_phase)
        race_step = 0;
      if (race_step >= 0) begin
        if (race_step == race_offset)
          drive_all(1);
        if (race_step == race_offset + 1)
          drive_all(0);
        if (race_step == 1) begin
          race_strobe = dut.write_strobe;
          for (int index = 0; index < COUNTERS; index++)
            race_before[index] = dut.counter[index];
        end
        if (race_step == 2)
          for (int index = 0; index < COUNTERS; index++)
            race_after[index] = dut.counter[index];
        if (race_step >= race_offset + 1 && race_step >= 2)
          race_on = 0;
        race_step++;
      end
    end

  task automatic write_race(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            input int offset, output counter_set_t before_edge, output counter_set_t after_edge,
                            output bit strobe);
    logic [1:0] response;

    race_offset = offset;
    race_step = -1;
    race_on = 1;
    axi_write(address, data, strobes, response);
    while (race_on)
      @(negedge core_clk);
    before_edge = race_before;
    after_edge = race_after;
    strobe = race_strobe;
    check(response == OKAY, $sformatf("write 0x%08h to 0x%03h answered %0d", data, address, response));
  endtask

  // one write of CTRL from a start state, with the steps offset cycles after it
  // a step in the write's own cycle is taken unless the counters were held in it, a later one unless
  // the write leaves them held; a clear keeps the step of its own cycle
  task automatic ctrl_case(input counter_set_t start, input bit held, input logic [31:0] data,
                           input logic [3:0] strobes, input int offset);
    counter_set_t before_edge, after_edge, expected;
    string what;
    bit hold, clear, retrain, counted, strobe;
    int pulses;

    hold = strobes[0] ? data[2] : held;
    clear = strobes[0] && data[3];
    retrain = strobes[0] && data[1];
    counted = offset == 0 ? !held : !hold;
    what = $sformatf("CTRL 0x%08h strobes %b held %0d, steps %0d cycles on", data, strobes, held, offset);

    set_hold(held);
    deposit_all(start);
    pulses = retrain_cycles;
    write_race(CTRL, data, strobes, offset, before_edge, after_edge, strobe);
    repeat (4)
      @(negedge core_clk);

    check(strobe, $sformatf("%s: no write_strobe in the cycle after the handshake", what));
    check(retrain_cycles - pulses == int'(retrain), $sformatf("%s: ctrl_retrain high for %0d cycles", what,
                                                              retrain_cycles - pulses));
    expect_read(CTRL, hold ? HOLD : 32'h0, OKAY, {what, ": CTRL"});
    for (int index = 0; index < COUNTERS; index++)
      expected[index] = saturated(clear ? 32'h0 : start[index], counted ? STEP[index] : 0);
    if (offset == 0)
      for (int index = 0; index < COUNTERS; index++)
        check(before_edge[index] == start[index] && after_edge[index] == expected[index],
              $sformatf("%s: %s 0x%08h before the edge that ends the write's cycle, 0x%08h after, expected 0x%08h",
                        what, NAMES[index], before_edge[index], after_edge[index], expected[index]));
    expect_all(expected, what);

    // the state the write leaves: held counters ignore a step, counting ones take it
    pulse(0, STEP[0], 1);
    pulse(7, STEP[7], 1);
    if (!hold) begin
      expected[0] = saturated(expected[0], STEP[0]);
      expected[7] = saturated(expected[7], STEP[7]);
    end
    expect_all(expected, {what, ": then a step"});
    set_hold(0);
  endtask

  function automatic counter_set_t start_values(input logic [31:0] base);
    counter_set_t values;
    for (int index = 0; index < COUNTERS; index++)
      values[index] = base - 32'(index);
    return values;
  endfunction

  // reset value, read-back and the reserved bits
  task automatic test_ctrl_read_back();
    expect_read(CTRL, 32'h0, OKAY, "CTRL after reset");
    expect_write(CTRL, 32'hFFFF_FFF5, OKAY, "CTRL");
    expect_read(CTRL, HOLD, OKAY, "CTRL after 0xFFFFFFF5");
    expect_write(CTRL, 32'h0000_00F1, OKAY, "CTRL");
    expect_read(CTRL, 32'h0, OKAY, "CTRL after 0x000000F1");
    expect_write(CTRL, 32'hFFFF_FFFF, OKAY, "CTRL");
    expect_read(CTRL, HOLD, OKAY, "CTRL after 0xFFFFFFFF, clear_counters reads 0");
    expect_write(CTRL, CLEAR, OKAY, "CTRL");
    expect_read(CTRL, 32'h0, OKAY, "CTRL after clear_counters alone");
  endtask

  // held counters take no step, alone or with every other counter in the same cycle
  task automatic test_hold_drops();
    counter_set_t start;
    int largest;

    start = start_values(32'h0000_1000);
    deposit_all(start);
    set_hold(1);
    for (int index = 0; index < COUNTERS; index++) begin
      largest = (1 << INPUT_WIDTH[index]) - 1;
      pulse(index, 1, 1);
      pulse(index, largest, 5);
      expect_all(start, $sformatf("held, %s stepped alone", NAMES[index]));
    end
    @(negedge core_clk);
    drive_all(1);
    repeat (12)
      @(negedge core_clk);
    drive_all(0);
    repeat (3)
      @(negedge core_clk);
    expect_all(start, "held, every counter stepped for 12 cycles");

    // the dropped steps never come back
    set_hold(0);
    repeat (10)
      @(negedge core_clk);
    expect_all(start, "released");
    @(negedge core_clk);
    drive_all(1);
    repeat (2)
      @(negedge core_clk);
    drive_all(0);
    repeat (3)
      @(negedge core_clk);
    for (int index = 0; index < COUNTERS; index++)
      start[index] += 32'(2 * STEP[index]);
    expect_all(start, "released, every counter stepped for 2 cycles");

    // a hold at saturation's edge neither moves nor saturates a counter
    start = start_values(32'hFFFF_FFFE);
    deposit_all(start);
    set_hold(1);
    pulse(7, 8, 4);
    pulse(0, 7, 4);
    expect_all(start, "held next to saturation");
    set_hold(0);
  endtask

  // the edge at which a hold starts and ends, and a counter's own clear while held
  task automatic test_hold_edges();
    counter_set_t start, before_edge, after_edge, expected;
    bit strobe;

    start = start_values(32'h0000_2000);
    for (int offset = 0; offset <= 2; offset++) begin
      ctrl_case(start, 0, HOLD, 4'hF, offset);
      ctrl_case(start, 1, 32'h0, 4'hF, offset);
    end

    // a counter cleared by its own write while held is zero, and stays there
    for (int index = 0; index < COUNTERS; index++) begin
      set_hold(1);
      deposit_all(start);
      write_race(counter_address(index), 32'hFFFF_FFFF, 4'hF, 0, before_edge, after_edge, strobe);
      check(strobe && after_edge[index] == 32'h0,
            $sformatf("%s cleared while held with a step in the clear's cycle: 0x%08h", NAMES[index],
                      after_edge[index]));
      expected = start;
      expected[index] = 32'h0;
      pulse(index, 1, 3);
      expect_all(expected, $sformatf("%s cleared while held", NAMES[index]));
      set_hold(0);
    end
  endtask

  // clear_counters against a write to each counter: both clear in the cycle of write_strobe, and both
  // keep the step of that cycle unless the counters are held
  task automatic test_clear_all();
    counter_set_t start, before_edge, after_edge, zero;
    bit strobe;

    zero = '{default: 0};
    start = start_values(32'h0000_3000);
    for (int index = 0; index < COUNTERS; index++) begin
      deposit_all(start);
      write_race(counter_address(index), 32'h0, 4'hF, 0, before_edge, after_edge, strobe);
      check(strobe && before_edge[index] == start[index] && after_edge[index] == 32'(STEP[index]),
            $sformatf("%s cleared by its own write: 0x%08h before the edge, 0x%08h after", NAMES[index],
                      before_edge[index], after_edge[index]));
    end

    // cleared from every state, with the step in the clear's cycle and after it
    for (int held = 0; held < 2; held++)
      for (int offset = 0; offset <= 1; offset++) begin
        ctrl_case(start, 1'(held), CLEAR, 4'hF, offset);
        ctrl_case(start, 1'(held), CLEAR | HOLD, 4'hF, offset);
      end

    // at saturation, and with no step at all
    start = '{default: 32'hFFFF_FFFF};
    for (int held = 0; held < 2; held++) begin
      ctrl_case(start, 1'(held), CLEAR, 4'hF, 0);
      ctrl_case(start, 1'(held), CLEAR | HOLD, 4'hF, 0);
      set_hold(1'(held));
      deposit_all(start);
      expect_write(CTRL, held ? CLEAR | HOLD : CLEAR, OKAY, "clear_counters at saturation");
      expect_all(zero, $sformatf("cleared at saturation with no step, held %0d", held));
      pulse(3, 1, 1);
      expect_read(counter_address(3), held ? 32'h0 : 32'h1, OKAY, "CNT_NAK after clear_counters at saturation");
      set_hold(0);
    end

    // a clear while held stays at zero until the release
    set_hold(1);
    deposit_all(start_values(32'h0000_4000));
    expect_write(CTRL, CLEAR | HOLD, OKAY, "clear_counters while held");
    @(negedge core_clk);
    drive_all(1);
    repeat (8)
      @(negedge core_clk);
    drive_all(0);
    repeat (3)
      @(negedge core_clk);
    expect_all(zero, "cleared while held, then stepped");
    set_hold(0);
  endtask

  // retrain, hold and clear in every combination, from either hold, also without byte strobe 0
  task automatic test_ctrl_combinations();
    counter_set_t start;
    logic [3:0] strobes [3] = '{4'b1111, 4'b0001, 4'b1110};

    for (int near_top = 0; near_top < 2; near_top++) begin
      start = start_values(near_top ? 32'hFFFF_FFFF : 32'h0000_5000);
      for (int choice = 0; choice < 3; choice++)
        for (int held = 0; held < 2; held++)
          for (int value = 0; value < 8; value++)
            for (int offset = 0; offset <= (near_top ? 0 : 1); offset++)
              ctrl_case(start, 1'(held), (32'(value) << 1) | (choice == 2 ? 32'hFFFF_FF00 : 32'h0), strobes[choice],
                        offset);
    end

    // the hold and a clear need byte strobe 0 even when the other strobes carry them
    start = start_values(32'h0000_6000);
    ctrl_case(start, 0, CLEAR | HOLD, 4'b0000, 0);
    ctrl_case(start, 1, 32'h0, 4'b0000, 0);
    ctrl_case(start, 1, 32'h0, 4'b0010, 1);
  endtask

  // a core reset ends a hold, an axi reset alone keeps it
  task automatic test_hold_reset();
    counter_set_t zero, start;

    zero = '{default: 0};
    start = start_values(32'h0000_7000);
    deposit_all(start);
    set_hold(1);
    @(negedge core_clk);
    axi_rst_n = 1'b0;
    repeat (6)
      @(negedge core_clk);
    axi_rst_n = 1'b1;
    repeat (6)
      @(negedge core_clk);
    expect_read(CTRL, HOLD, OKAY, "CTRL after an axi reset");
    pulse(0, 1, 1);
    expect_all(start, "held after an axi reset");

    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10)
      @(negedge core_clk);
    expect_read(CTRL, 32'h0, OKAY, "CTRL after a core reset while held");
    expect_all(zero, "counters after a core reset");
    @(negedge core_clk);
    drive_all(1);
    @(negedge core_clk);
    drive_all(0);
    repeat (3)
      @(negedge core_clk);
    for (int index = 0; index < COUNTERS; index++)
      start[index] = 32'(STEP[index]);
    expect_all(start, "counting after a core reset while held");
    for (int index = 0; index < COUNTERS; index++)
      expect_write(counter_address(index), 32'h0, OKAY, "clear");
  endtask
`else
  // CTRL bits 2 and 3 are reserved before release 1.3
  task automatic test_ctrl_reserved();
    expect_write(CNT_BASE, 32'h0, OKAY, "CNT_CORRECTED clear");
    pulse(0, 2, 1);
    expect_write(12'h000, 32'h0000_000C, OKAY, "CTRL bits 2 and 3");
    expect_read(12'h000, 32'h0, OKAY, "CTRL after bits 2 and 3");
    pulse(0, 3, 1);
    expect_read(CNT_BASE, 32'd5, OKAY, "CNT_CORRECTED after CTRL bits 2 and 3");
    expect_write(CNT_BASE, 32'h0, OKAY, "CNT_CORRECTED clear");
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

  // an axi reset between the edge that takes an offer and the edge that would commit it
  // the pin falls in the first (offset 0) or second core cycle after the offer edge, and the master
  // drops its valids with it or keeps them up to the commit edge. at offset 0 the divider's phase
  // pulse stretches the axi cycle after the commit edge. every counter takes a step of 1 in the
  // first core cycle after the commit edge, the cycle of a write's clear. a dropped offer must
  // neither act nor be answered, a kept one may act once
  localparam logic [11:0] LOCK = 12'h010;

  task automatic reset_cut(input bit write, input logic [11:0] address, input logic [31:0] data, input int offset,
                           input bit keep);
    logic [31:0] start [8];
    logic [31:0] seen [8];
    logic [31:0] once [8];
    logic [31:0] ctrl_seen, lock_seen, ctrl_once, lock_once;
    logic [1:0] response;
    int pulses, answers;
    bit unchanged, acted;
    string what, state;

    what = $sformatf("%s 0x%03h%s, axi reset %0d core cycles after the offer edge, valids %s", write ? "write" : "read",
                     address, write ? $sformatf(" of 0x%08h", data) : "", offset,
                     keep ? "kept to the commit edge" : "dropped with it");

    expect_write(LOCK, 32'h3, OKAY, "LOCK before an axi reset");
    for (int index = 0; index < COUNTERS; index++)
      start[index] = 32'h100 + 32'(16 * index);
    @(negedge core_clk);
    for (int index = 0; index < COUNTERS; index++)
      dut.counter[index] = start[index];
    pulses = retrain_cycles;
    answers = responses;

    // offer, taken at the edge that ends this cycle
    axi_cycle();
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = address;
    end
    @(negedge core_clk);

    // the two core cycles up to the commit edge
    for (int step = 0; step < 2; step++) begin
      if (step == offset) begin
        axi_rst_n = 1'b0;
        if (!keep) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
        end
      end
      if (step == 1)
        for (int index = 0; index < COUNTERS; index++)
          drive(index, 1);
      @(negedge core_clk);
    end
    for (int index = 0; index < COUNTERS; index++)
      drive(index, 0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (14 + offset)
      @(negedge core_clk);
    axi_rst_n = 1'b1;
    repeat (40)
      @(negedge core_clk);
    pulses = retrain_cycles - pulses;
    answers = responses - answers;

    // the state left, against the access not acting and acting once
    for (int index = 0; index < COUNTERS; index++)
      axi_read(counter_address(index), seen[index], response);
    axi_read(12'h000, ctrl_seen, response);
    axi_read(LOCK, lock_seen, response);

    for (int index = 0; index < COUNTERS; index++)
      once[index] = address == counter_address(index) ? 32'h1 : start[index] + 1;
    ctrl_once = 32'h0;
`ifdef CSR_CTRL_COUNTERS
    if (address == CTRL) begin
      ctrl_once = data & HOLD;
      if (data & CLEAR)
        once = '{default: 32'h1};
    end
`endif
    lock_once = address == LOCK ? data & 32'hF : 32'h3;

    unchanged = ctrl_seen == 32'h0 && lock_seen == 32'h3 && pulses == 0;
    acted = ctrl_seen == ctrl_once && lock_seen == lock_once && pulses == int'(address == 12'h000 && data[1]);
    for (int index = 0; index < COUNTERS; index++) begin
      unchanged &= seen[index] == start[index] + 1;
      acted &= seen[index] == once[index];
    end
    state = $sformatf("CTRL 0x%08h, LOCK 0x%08h, %0d retrain cycles, counters", ctrl_seen, lock_seen, pulses);
    for (int index = 0; index < COUNTERS; index++)
      state = {state, $sformatf(" 0x%08h", seen[index])};

    if (keep) begin
      check(unchanged || acted, $sformatf("%s: acted other than once or not at all: %s", what, state));
      $display("%s: %s", what, acted ? "acted once" : "did not act");
    end else begin
      check(unchanged, $sformatf("%s: acted without a handshake: %s", what, state));
      check(answers == 0, $sformatf("%s: %0d responses without a handshake", what, answers));
    end
    check(pulses <= 1, $sformatf("%s: ctrl_retrain high for %0d cycles", what, pulses));

    // back to the reset state
    expect_write(12'h000, 32'h0, OKAY, "CTRL after an axi reset");
    expect_write(LOCK, 32'h4, OKAY, "LOCK after an axi reset");
    for (int index = 0; index < COUNTERS; index++)
      expect_write(counter_address(index), 32'h0, OKAY, "clear after an axi reset");
  endtask

  task automatic test_reset_cuts();
    for (int offset = 0; offset < 2; offset++)
      for (int keep = 0; keep < 2; keep++) begin
        reset_cut(1, LOCK, 32'h9, offset, 1'(keep));
        reset_cut(1, 12'h000, 32'h2, offset, 1'(keep));
        for (int index = 0; index < COUNTERS; index++)
          reset_cut(1, counter_address(index), 32'h0, offset, 1'(keep));
`ifdef CSR_CTRL_COUNTERS
        reset_cut(1, 12'h000, 32'hA, offset, 1'(keep));
        reset_cut(1, 12'h000, 32'hC, offset, 1'(keep));
        reset_cut(1, 12'h000, 32'hE, offset, 1'(keep));
`endif
        reset_cut(0, LOCK, 32'h0, offset, 1'(keep));
      end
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

`ifdef CSR_CTRL_COUNTERS
    expect_write(CNT_BYTES_CORRECTED, 32'h0, OKAY, "CNT_BYTES_CORRECTED clear");
    test_ctrl_read_back();
    test_hold_drops();
    test_hold_edges();
    test_clear_all();
    test_ctrl_combinations();
    test_hold_reset();
`else
    test_ctrl_reserved();
`endif
    test_reset_cuts();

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
