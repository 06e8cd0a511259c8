module reset_random_d2d;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int GRACE_CYCLES = 8;
  localparam int LIVE_EDGE = 8;
  localparam int RX_LIVE_EDGE = 8;
  localparam int POINTER_TARGET = 32;
  localparam int CREDIT_WAIT = 200;
  localparam int RUN_LIMIT = 20000;
  localparam int STATE_WORDS = 64;
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] LANE_EN_LO = 12'h004;
  localparam logic [11:0] LANE_EN_HI = 12'h008;
  localparam logic [11:0] REPLAY = 12'h00c;
  localparam logic [11:0] LOCK = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] CNT_CORRECTED = 12'h020;
  localparam logic [11:0] CNT_STATE_LOSS = 12'h038;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [15:0] MARKER = 16'hB38F;

  `include "reset_xcheck_ports.svh"
  `include "reset_xcheck_report.svh"

  lulua_d2d dut (.*);

  string reset_kind = "all";
  string transfer = "pointer";
  int offset = 0;
  int module_index = 0;

  `include "reset_random_common.svh"

  // receive clocks
  // they share the core frequency at phases drawn from the seed
  logic [3:0] rx_clock = '0;
  logic [3:0] rx_reset_n = '1;
  realtime rx_phase [4];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int m = 0; m < 4; m++)
      rx_phase[m] = 0.02ns + 0.96ns * ($urandom_range(999) / 1000.0);
  end

  for (genvar m = 0; m < 4; m++) begin : g_rx_clock
    initial begin
      #0.001ns;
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

  // start state
  initial begin
    #0.05ns;
    if ($isunknown({phy0_tx_data, phy1_tx_data, phy2_tx_data, phy3_tx_data, fab_rx_data, fab_tx_credit,
                    fab_rx_valid, fab_link_up, s_axi_awready, s_axi_bvalid, s_axi_rvalid, axi_clk_phase}))
      $display("start state unknown");
    else
      $display("start %08h", fold({phy0_tx_data, phy1_tx_data, phy2_tx_data, phy3_tx_data, fab_rx_data,
                                   s_axi_rdata, fab_tx_credit, fab_rx_valid, fab_link_up, axi_clk_phase}));
  end

  // loopback
  // foreign training words replace the loop while a receive side is in reset
  logic [3:0] rx_foreign = '0;
  logic [255:0] tx_words [4];
  logic [255:0] rx_words [4];
  int rx_count [4] = '{0, 0, 0, 0};

  assign tx_words = '{phy0_tx_data, phy1_tx_data, phy2_tx_data, phy3_tx_data};
  assign phy0_rx_data = rx_words[0];
  assign phy1_rx_data = rx_words[1];
  assign phy2_rx_data = rx_words[2];
  assign phy3_rx_data = rx_words[3];

  function automatic logic [255:0] foreign_word(input int count);
    case (count % 4)
      0: return {16{MARKER}};
      1: return {16{8'h00, 8'(count / 4)}};
      2: return {16{16'h0006}};
      default: return {16{8'h00, ~8'(count / 4)}};
    endcase
  endfunction

  for (genvar m = 0; m < 4; m++) begin : g_loop
    always @(posedge rx_clock[m]) begin
      rx_words[m] <= #0.05ns rx_foreign[m] ? foreign_word(rx_count[m]) : tx_words[m];
      rx_count[m]++;
    end
  end

  // fabric transmit
  // flits carry their number and the seed in beat 0 and random data elsewhere
  bit fabric_send = 0;
  bit fabric_busy = 0;
  int tx_credits = 0;
  int flits_sent = 0;
  int flits_delivered = 0;
  logic [959:0] flit_beats [4];
  typedef logic [959:0] flit_t [4];
  flit_t expected [$];
  flit_t before_reset [$];

  always @(posedge core_clk)
    if (fab_tx_credit === 1'b1)
      tx_credits++;

  initial begin
    fab_tx_valid = 1'b0;
    fab_tx_first = 1'b0;
    fab_tx_data = '0;
    forever begin
      @(posedge core_clk);
      #0.1ns;
      if (fabric_send && tx_credits > 0) begin
        fabric_busy = 1;
        tx_credits--;
        for (int beat = 0; beat < 4; beat++) begin
          flit_beats[beat] = {30{$urandom()}};
          if (beat == 0)
            flit_beats[0][95:0] = {32'(seed), 32'(flits_sent), 32'd0};
        end
        expected.push_back(flit_beats);
        for (int beat = 0; beat < 4; beat++) begin
          fab_tx_valid = 1'b1;
          fab_tx_first = beat == 0;
          fab_tx_data = flit_beats[beat];
          if (beat < 3) begin
            @(posedge core_clk);
            #0.1ns;
          end
        end
        flits_sent++;
        @(posedge core_clk);
        #0.1ns;
        fab_tx_valid = 1'b0;
        fab_tx_first = 1'b0;
        fabric_busy = 0;
      end
    end
  end

  // stops the fabric at a flit boundary, since a cut flit is a fabric error
  task automatic fabric_pause();
    fabric_send = 0;
    wait (!fabric_busy);
  endtask

  // fabric receive
  // owed credits are pulsed one a cycle and counted as held by the bridge;
  // the flood offered through a core reset is never counted. with
  // credit_return set, each flit's credit is owed again 4 cycles after it.
  bit core_known = 0;
  bit core_in_reset = 0;
  bit credit_return = 0;
  bit credit_flood = 0;
  int credit_owed = 0;
  int credit_held = 0;
  int credit_generation = 0;
  int rx_beat = -1;
  flit_t received;

  initial begin
    fab_rx_credit = 1'b0;
    forever begin
      @(posedge core_clk);
      #0.1ns;
      fab_rx_credit = credit_flood || credit_owed > 0;
      if (!credit_flood && credit_owed > 0) begin
        credit_owed--;
        credit_held++;
      end
    end
  end

  task automatic owe_later(input int generation);
    core_cycles(4);
    if (credit_return && generation == credit_generation)
      credit_owed++;
  endtask

  always @(posedge core_clk) begin
    if (core_known && fab_rx_valid === 1'b1 && fab_rx_first === 1'b1)
      rx_beat = 0;
    if (rx_beat >= 0 && fab_rx_valid === 1'b1) begin
      received[rx_beat] = fab_rx_data;
      rx_beat++;
    end else if (rx_beat >= 0) begin
      if (!core_in_reset)
        fail("a flit of fewer than four beats on fab_rx");
      rx_beat = -1;
    end
    if (rx_beat == 4) begin
      rx_beat = -1;
      flits_delivered++;
      credit_held--;
      if (credit_held < 0)
        fail("a flit delivered without credit");
      if (before_reset.size() > 0 && received == before_reset[0])
        void'(before_reset.pop_front());
      else if (expected.size() == 0)
        fail($sformatf("flit %0d delivered that was not sent or was delivered before", received[0][63:32]));
      else if (received != expected[0])
        fail($sformatf("flit %0d delivered where flit %0d was due", received[0][63:32], expected[0][0][63:32]));
      else
        void'(expected.pop_front());
      fork
        owe_later(credit_generation);
      join_none
    end
  end

  // axi master
  // an axi edge ends every core cycle in which axi_clk_phase is high; an axi
  // reset abandons the access, since the master shares that reset
  bit axi_abandon = 0;
  logic [1:0] response;
  logic [31:0] read_data;
  bit answered;
  int taken_cycle;
  int first_taken;

  task automatic axi_edge();
    do @(posedge core_clk); while (axi_clk_phase !== 1'b1);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int limit = 64);
    bit taken = 0;
    answered = 0;
    taken_cycle = -1;
    #0.1ns;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    for (int edges = 0; edges < limit && !answered && !axi_abandon; edges++) begin
      axi_edge();
      if (!taken && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        taken = 1;
        taken_cycle = core_cycle;
        if (first_taken < 0)
          first_taken = core_cycle;
        #0.1ns;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else if (s_axi_bvalid === 1'b1) begin
        if (!taken)
          fail($sformatf("write response before the write of 0x%03h was taken", address));
        answered = 1;
        response = s_axi_bresp;
      end
    end
    #0.1ns;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!answered && !axi_abandon)
      fail($sformatf("no response to the write of 0x%03h", address));
  endtask

  task automatic axi_read(input logic [11:0] address, input int limit = 64);
    bit taken = 0;
    answered = 0;
    taken_cycle = -1;
    #0.1ns;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    for (int edges = 0; edges < limit && !answered && !axi_abandon; edges++) begin
      axi_edge();
      if (!taken && s_axi_arready === 1'b1) begin
        taken = 1;
        taken_cycle = core_cycle;
        if (first_taken < 0)
          first_taken = core_cycle;
        #0.1ns;
        s_axi_arvalid = 1'b0;
      end else if (s_axi_rvalid === 1'b1) begin
        if (!taken)
          fail($sformatf("read response before the read of 0x%03h was taken", address));
        answered = 1;
        response = s_axi_rresp;
        read_data = s_axi_rdata;
      end
    end
    #0.1ns;
    s_axi_arvalid = 1'b0;
    if (!answered && !axi_abandon)
      fail($sformatf("no response to the read of 0x%03h", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string when);
    axi_read(address);
    if (answered && (response !== OKAY || read_data !== value))
      fail($sformatf("read of 0x%03h %s gave 0x%08h, response %0d, where 0x%08h is due",
                     address, when, read_data, response, value));
  endtask

  // reset windows
  // from GRACE_CYCLES after a pin falls until the logic behind it leaves reset
  // no port may show a ready, a credit, a valid or the link
  bit core_quiet = 0;
  bit axi_quiet = 0;

  always @(negedge core_clk) begin
    if (core_quiet && {fab_tx_credit, fab_rx_valid, fab_link_up, s_axi_awready, s_axi_wready, s_axi_arready} !== '0)
      fail($sformatf("credit, valid, link or axi ready high during the core reset (%b)",
                     {fab_tx_credit, fab_rx_valid, fab_link_up, s_axi_awready, s_axi_wready, s_axi_arready}));
    if (axi_quiet && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0)
      fail($sformatf("axi ready or valid high during the axi reset (%b)",
                     {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
  end

  int link_falls = 0;
  int link_rises = 0;
  logic link_last = 1'b0;

  always @(negedge core_clk) begin
    if (!core_known)
      link_last = 1'b0;
    else if (fab_link_up === 1'b1 && link_last === 1'b0)
      link_rises++;
    if (core_known && fab_link_up === 1'b0 && link_last === 1'b1)
      link_falls++;
    if (core_known)
      link_last = fab_link_up;
  end

  // resets
  // credit pulses are offered through the core reset and must be dropped up
  // to the live edge, at which one more is given and counted
  int core_release;
  int axi_release;
  logic [31:0] lock_value = 32'h4;

  task automatic core_reset(input bit checked);
    core_rst_n = 1'b0;
    core_in_reset = 1;
    fabric_send = 0;
    credit_return = 0;
    credit_flood = checked;
    credit_owed = 0;
    before_reset = expected;
    expected.delete();
    fork
      if (checked) begin
        core_cycles(GRACE_CYCLES);
        core_quiet = 1;
      end
      #(RESET_CYCLES * 1.0ns) core_rst_n = 1'b1;
    join
    core_release = core_cycle;
    first_taken = -1;
    wait (core_cycle == core_release + LIVE_EDGE - 1);
    @(negedge core_clk);
    if (checked) begin
      core_quiet = 0;
      check_outputs(core_cycle);
    end
    @(posedge core_clk);
    #0.05ns;
    credit_flood = 0;
    credit_generation++;
    credit_held = checked;
    tx_credits = 0;
    lock_value = 32'h4;
    before_reset.delete();
    core_in_reset = 0;
    core_known = 1;
  endtask

  task automatic axi_reset(input bit checked);
    axi_rst_n = 1'b0;
    axi_abandon = 1;
    fork
      if (checked) begin
        core_cycles(GRACE_CYCLES);
        axi_quiet = 1;
      end
      #(RESET_CYCLES * 1.0ns) axi_rst_n = 1'b1;
    join
    axi_release = core_cycle;
    first_taken = -1;
    #0.2ns axi_idle();
    wait (core_cycle == axi_release + LIVE_EDGE - 1);
    @(negedge core_clk);
    if (checked) begin
      axi_quiet = 0;
      check_outputs(core_cycle);
    end
    axi_abandon = 0;
    if (checked)
      fork
        check_phase();
      join_none
  endtask

  task automatic check_phase();
    logic phase_last = axi_clk_phase;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge core_clk);
      if (axi_clk_phase === phase_last || $isunknown(axi_clk_phase))
        fail("axi_clk_phase does not alternate from the 8th cycle after the axi reset");
      phase_last = axi_clk_phase;
    end
  endtask

  task automatic rx_reset(input int m);
    rx_reset_n[m] = 1'b0;
    rx_foreign[m] = 1'b1;
    #(RESET_CYCLES * 1.0ns);
    rx_reset_n[m] = 1'b1;
    repeat (RX_LIVE_EDGE - 2) @(posedge rx_clock[m]);
    #0.01ns rx_foreign[m] = 1'b0;
  endtask

  task automatic rx_resets(input logic [3:0] modules);
    fork
      if (modules[0]) rx_reset(0);
      if (modules[1]) rx_reset(1);
      if (modules[2]) rx_reset(2);
      if (modules[3]) rx_reset(3);
    join
  endtask

  task automatic apply_reset(input string kind, input bit checked);
    case (kind)
      "core": core_reset(checked);
      "axi": axi_reset(checked);
      "rx": rx_resets(4'(1 << module_index));
      default: fork
        core_reset(checked);
        axi_reset(checked);
        rx_resets(4'hf);
      join
    endcase
  endtask

  // first accesses
  // after a core reset: registers at their reset values, exactly two
  // transmit credits, and a second flit held until its credit is given
  task automatic after_core_reset(input string when);
    expect_read(REPLAY, 32'h0200_0008, when);
    axi_read(STATUS);
    if (answered && read_data[3:2] !== 2'b00)
      fail($sformatf("STATUS 0x%08h %s, where the link is due out of the data phase", read_data, when));
    expect_read(LANE_EN_LO, 32'hffff_ffff, when);
    expect_read(LANE_EN_HI, 32'hffff_ffff, when);
    expect_read(LOCK, lock_value, when);
    expect_read(CTRL, 32'h0000_0000, when);
    for (logic [11:0] address = CNT_CORRECTED; address < CNT_STATE_LOSS; address += 12'h4)
      expect_read(address, 32'h0000_0000, when);
    wait (core_cycle >= core_release + LIVE_EDGE + 48);
    if (tx_credits != 2)
      fail($sformatf("%0d transmit credits returned %s, where 2 are due", tx_credits, when));
  endtask

  task automatic credit_check(input string when);
    int delivered = flits_delivered;
    int delivered_sent = flits_sent;
    fabric_send = 1;
    wait_for_link(when);
    for (int cycle = 0; cycle < 200 && flits_sent < delivered_sent + 2; cycle++)
      core_cycles(1);
    fabric_send = 0;
    if (flits_sent < delivered_sent + 2)
      fail($sformatf("the fabric could not send two flits %s", when));
    for (int cycle = 0; cycle < 600 && flits_delivered == delivered; cycle++)
      core_cycles(1);
    if (flits_delivered == delivered)
      fail($sformatf("the flit with the credit given at the live edge was not delivered %s", when));
    core_cycles(CREDIT_WAIT);
    if (flits_delivered != delivered + 1)
      fail($sformatf("%0d flits delivered %s on one credit", flits_delivered - delivered, when));
    credit_return = 1;
    credit_owed = 2;
    fabric_send = 1;
  endtask

  task automatic wait_for_link(input string when);
    for (int cycle = 0; cycle < 1500; cycle++) begin
      if (fab_link_up === 1'b1)
        return;
      core_cycles(1);
    end
    fail($sformatf("no fab_link_up %s", when));
  endtask

  logic [31:0] replay_value = 32'h0200_0008;

  task automatic recover(input string kind, input string when, input bit running);
    case (kind)
      "core", "all": begin
        after_core_reset(when);
        $display("activity: first access %s taken at the edge %0d after the core pin rose", when,
                 first_taken - core_release);
        credit_check(when);
        expect_read(CNT_STATE_LOSS, 32'h0000_0001, when);
      end
      "axi": begin
        expect_read(REPLAY, replay_value, when);
        $display("activity: first access %s taken at the edge %0d after the axi pin rose", when,
                 first_taken - axi_release);
        replay_value ^= 32'h0000_0003;
        axi_write(REPLAY, replay_value);
        if (answered && response !== OKAY)
          fail($sformatf("write %s answered %0d", when, response));
        expect_read(REPLAY, replay_value, when);
        if (running && link_falls != 0)
          fail($sformatf("fab_link_up fell %s", when));
      end
      default:
        if (running) begin
          for (int cycle = 0; cycle < 300 && link_falls == 0; cycle++)
            core_cycles(1);
          if (link_falls == 0)
            fail($sformatf("the link did not retrain %s", when));
        end
    endcase
    fabric_send = 1;
    wait_for_link(when);
    core_cycles(200);
  endtask

  // pointer crossing
  // the write pointer of module module_index reaching POINTER_TARGET is the
  // transfer; offset k drops the pins in the middle of the k-th core cycle
  // from the one that holds its launch
  function automatic int pointer_binary();
    logic [5:0] gray;
    int value = 0;
    case (module_index)
      0: gray = dut.u_fec0.u_rx_capture.write_pointer_gray;
      1: gray = dut.u_fec1.u_rx_capture.write_pointer_gray;
      2: gray = dut.u_fec2.u_rx_capture.write_pointer_gray;
      default: gray = dut.u_fec3.u_rx_capture.write_pointer_gray;
    endcase
    for (int i = 5; i >= 0; i--)
      value |= (^(gray >> i)) << i;
    return value;
  endfunction

  task automatic place_in_crossing(input int k);
    realtime launch;
    realtime first_edge;
    for (int cycle = 0; pointer_binary() != POINTER_TARGET - 8; cycle++) begin
      if (cycle == 200) begin
        fail("the write pointer never reached the crossing target");
        break;
      end
      @(posedge rx_clock[module_index]);
    end
    launch = $realtime + 8 * 1.0ns;
    first_edge = 0.5ns + ($floor((launch - 0.5ns) / 1.0ns) + 1) * 1.0ns;
    #(first_edge + (k - 0.5) * 1.0ns - $realtime);
    $display("activity: pointer %0d of module %0d launched at %0.3f ns, pins fall at %0.3f ns (offset %0d)",
             POINTER_TARGET, module_index, launch, $realtime, k);
  endtask

  // register transfer
  // a write of LOCK is offered at an axi edge; offset k drops the pins in the
  // middle of the k-th core cycle from the one in which the offer is first on
  // the pins
  logic [31:0] lock_offered;
  bit written;
  logic [1:0] written_response;

  task automatic place_in_write(input string kind, input int k);
    realtime offer;
    axi_edge();
    offer = $realtime + 8 * 1.0ns;
    lock_offered = lock_value == 32'h4 ? 32'h6 : 32'h4;
    fork
      begin
        #(offer - $realtime);
        axi_write(LOCK, lock_offered, 200);
        written = answered;
        written_response = response;
      end
      begin
        #(offer + (k + 0.5) * 1.0ns - $realtime);
        $display("activity: write offered at %0.3f ns, pins fall at %0.3f ns (offset %0d)", offer, $realtime, k);
        apply_reset(kind, 1);
      end
    join
    if (written)
      $display("activity: write of 0x%h answered %0d, taken at cycle %0d, pin released at cycle %0d",
               lock_offered, written_response, taken_cycle, kind == "axi" ? axi_release : core_release);
    check_write(kind);
  endtask

  // a write taken before a core reset may end either way but LOCK is
  // cleared, and one taken after it lands; an axi reset may drop the write,
  // but an OKAY means it landed
  task automatic check_write(input string kind);
    logic [31:0] due [$];
    case (kind)
      "core":
        if (!written) begin
          fail("the write offered around the core reset was never answered");
        end else if (taken_cycle > core_release) begin
          if (written_response !== OKAY)
            fail($sformatf("write taken after the core reset answered %0d", written_response));
          due = '{lock_offered};
        end else begin
          due = '{32'h4};
        end
      "axi":
        if (written && written_response === OKAY)
          due = '{lock_offered};
        else
          due = '{lock_value, lock_offered};
      default:
        due = '{32'h4};
    endcase
    if (due.size() == 0)
      return;
    axi_read(LOCK);
    if (!answered || response !== OKAY || !(read_data inside {due}))
      fail($sformatf("LOCK reads 0x%08h after the %s reset, where %p is due", read_data, kind, due));
    lock_value = read_data;
  endtask

  initial begin
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("transfer=%s", transfer));
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("module=%d", module_index));

    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_idle();

    // from the random start state, the other domains are reset first so that
    // the one under test is still in its drawn state when its reset comes
    core_cycles(2);
    #0.4ns;
    case (reset_kind)
      "core": fork
        axi_reset(0);
        rx_resets(4'hf);
      join
      "axi": fork
        core_reset(0);
        rx_resets(4'hf);
      join
      "rx": fork
        core_reset(0);
        axi_reset(0);
        rx_resets(4'hf & ~4'(1 << module_index));
      join
      default: ;
    endcase
    core_cycles(4);
    #0.4ns;
    $display("activity: %s reset from the start state at cycle %0d", reset_kind, core_cycle);
    apply_reset(reset_kind, 1);

    // an axi domain left in its drawn state can write any register before its
    // first reset, so the link settings are written back
    if (reset_kind == "axi") begin
      axi_write(LANE_EN_LO, 32'hffff_ffff);
      axi_write(LANE_EN_HI, 32'hffff_ffff);
      axi_write(REPLAY, 32'h0200_0008);
      axi_write(LOCK, 32'h4);
    end
    if (reset_kind inside {"axi", "rx"}) begin
      credit_return = 1;
      credit_owed = 2;
    end
    recover(reset_kind, "after the reset from the start state", 0);
    $display("activity: link up at cycle %0d, %0d flits delivered", core_cycle, flits_delivered);

    if (reset_kind inside {"core", "all"})
      fabric_pause();
    link_falls = 0;
    if (transfer == "axi") begin
      place_in_write(reset_kind, offset);
    end else begin
      place_in_crossing(offset);
      apply_reset(reset_kind, 1);
    end
    recover(reset_kind, $sformatf("after the reset in the %s transfer", transfer), 1);

    // every flit sent since the last core reset is delivered once and in order
    fabric_pause();
    for (int cycle = 0; cycle < 2000 && expected.size() > 0; cycle++)
      core_cycles(1);
    if (expected.size() > 0)
      fail($sformatf("%0d flits never delivered", expected.size()));

    $display("activity: %0d flits sent, %0d delivered, %0d rises of fab_link_up", flits_sent, flits_delivered,
             link_rises);
    if (errors == 0 && unknown_count.size() == 0)
      $display("reset-random passed");
    else
      $display("reset-random failed, %0d errors", errors + unknown_count.size());
    $finish;
  end

endmodule
