module reset_random_fec;

  timeunit 1ns;
  timeprecision 1ps;

  import lulua_ref_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int GRACE_CYCLES = 8;
  localparam int LIVE_EDGE = 3;
  localparam int RX_LIVE_EDGE = 8;
  localparam int POINTER_TARGET = 32;
  localparam int STEADY_CODEWORDS = 12;
  localparam int RUN_LIMIT = 20000;
  localparam int STATE_WORDS = 32;
  localparam bit [2:0] OWN_FLAGS = 3'b001;
  localparam bit [2:0] FOREIGN_TX_FLAGS = 3'b100;
  localparam bit [2:0] FOREIGN_RX_FLAGS = 3'b110;

  `include "reset_xcheck_ports.svh"
  `include "reset_xcheck_report.svh"

  lulua_fec dut (.*);

  string reset_kind = "all";
  int offset = 0;
  realtime rx_phase;

  `include "reset_random_common.svh"

  // receive clock
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rx_phase = 0.02ns + 0.96ns * ($urandom_range(999) / 1000.0);
    rx_clk = 1'b0;
    #(rx_phase);
    forever #0.5ns rx_clk = ~rx_clk;
  end

  // start state
  initial begin
    #0.05ns;
    if ($isunknown({phy_tx_data, lk_rx_data, lk_rx_valid, lk_rx_first, lk_rx_lock, lk_rx_ready, lk_rx_ready_slot}))
      $display("start state unknown");
    else
      $display("start %08h", fold({phy_tx_data, lk_rx_data, lk_rx_ready_slot, lk_rx_valid, lk_rx_first,
                                   lk_rx_lock, lk_rx_ready, lk_rx_status, lk_rx_peer_slot}));
  end

  // transmit slots
  // the slot restarts at word 0 wherever restart is set; foreign slots are
  // training codewords with flags the bench never sends, offered while the
  // partition is in reset
  typedef enum {SLOTS_OFF, SLOTS_TRAIN, SLOTS_DATA, SLOTS_FOREIGN} slots_t;
  slots_t slots = SLOTS_OFF;
  bit restart = 0;
  logic [1:0] word = 2'd0;
  logic [7:0] slot = 8'd0;
  bit data_slot = 0;
  bit foreign_slot = 0;
  logic [239:0] slices [4];
  bit [7:0] first_slot;
  logic [239:0] first_slices [4];
  bit [719:0] sent [bit [239:0]];

  always @(posedge core_clk) begin
    #0.1ns;
    if (restart)
      word = 2'd0;
    restart = 0;
    lk_tx_valid = 1'b0;
    lk_tx_first = 1'b0;
    if (slots != SLOTS_OFF) begin
      if (word == 2'd0) begin
        data_slot = slots == SLOTS_DATA;
        foreign_slot = slots == SLOTS_FOREIGN;
        slot = slot + 8'd1;
        for (int k = 0; k < 4; k++)
          slices[k] = {8{$urandom()}};
        if (data_slot)
          sent[slices[0]] = {slices[1], slices[2], slices[3]};
      end
      lk_tx_valid = 1'b1;
      lk_tx_first = word == 2'd0;
      lk_tx_train = !data_slot;
      lk_tx_slot = foreign_slot ? ~slot : slot;
      lk_tx_flags = foreign_slot ? FOREIGN_TX_FLAGS : OWN_FLAGS;
      lk_tx_data = slices[word];
      word = word + 2'd1;
    end
  end

  // loopback
  // foreign training words replace the loop while the receive side is in reset
  bit rx_foreign = 0;
  int rx_word = 0;
  logic [255:0] foreign_word;

  always @(posedge rx_clk) begin
    case (rx_word % 4)
      0: foreign_word = {16{MARKER}};
      1: foreign_word = {16{8'h00, 8'(rx_word / 4)}};
      2: foreign_word = {16{13'd0, FOREIGN_RX_FLAGS}};
      default: foreign_word = {16{8'h00, ~8'(rx_word / 4)}};
    endcase
    rx_word++;
    phy_rx_data <= #0.05ns rx_foreign ? foreign_word : phy_tx_data;
  end

  // receive side
  bit read_blocked = 0;
  bit core_known = 0;
  bit steady = 0;
  int good_codewords = 0;
  int beat = -1;
  logic [239:0] received [4];
  logic [3:0] received_status;

  always @(negedge core_clk) begin
    if (lk_rx_valid === 1'b1 && read_blocked)
      fail("lk_rx_valid before the read was started");
    if (core_known && lk_rx_valid === 1'b1 && lk_rx_first === 1'b1 && lk_rx_train === 1'b1) begin
      if (lk_rx_peer_flags === FOREIGN_RX_FLAGS)
        fail("a training codeword offered during a receive reset was decoded");
      if (lk_rx_peer_flags === FOREIGN_TX_FLAGS)
        fail("a slot offered during a core reset came back through the loop");
    end

    if (lk_rx_valid === 1'b1 && lk_rx_first === 1'b1) begin
      beat = lk_rx_train === 1'b1 ? -1 : 0;
      received_status = lk_rx_status;
    end
    if (beat >= 0 && lk_rx_valid === 1'b1) begin
      received[beat] = lk_rx_data;
      beat++;
    end else begin
      beat = -1;
    end
    if (beat == 4) begin
      beat = -1;
      if (steady) begin
        if (received_status !== 4'h0)
          fail($sformatf("data codeword decoded with status %h", received_status));
        else if (!sent.exists(received[0]) || sent[received[0]] !== {received[1], received[2], received[3]})
          fail("data codeword decoded that was never sent");
        else
          good_codewords++;
      end
    end
  end

  // reset windows
  // every output that shows a ready or a read must stay low from GRACE_CYCLES
  // after a reset is asserted until the logic behind it leaves reset
  bit core_quiet = 0;
  bit rx_quiet = 0;
  bit marker_quiet = 0;

  always @(negedge core_clk) begin
    if (core_quiet && {lk_rx_valid, lk_rx_first, lk_rx_lock, lk_rx_ready} !== 4'b0000)
      fail($sformatf("valid, first, lock or ready high during the core reset (%b)",
                     {lk_rx_valid, lk_rx_first, lk_rx_lock, lk_rx_ready}));
    if (rx_quiet && {lk_rx_lock, lk_rx_ready} !== 2'b00)
      fail("lk_rx_lock or lk_rx_ready high during the receive reset");
    if (marker_quiet)
      for (int l = 0; l < 16; l++)
        if (phy_tx_data[16 * l +: 16] === MARKER) begin
          fail($sformatf("lane %0d sends a slot offered during the core reset", l));
          break;
        end
  end

  // core reset
  // the partition registers core_rst_n twice, so a slot is first taken at the
  // third edge after it rises; a data slot starts exactly there and must leave
  // on phy_tx_data three cycles later
  task automatic core_reset(input bit checked);
    int release_cycle;
    core_rst_n = 1'b0;
    steady = 0;
    slots = SLOTS_FOREIGN;
    fork
      begin
        if (checked) begin
          core_cycles(GRACE_CYCLES);
          core_quiet = 1;
          marker_quiet = 1;
          read_blocked = 1;
        end
      end
      begin
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
          @(posedge core_clk);
          lk_tx_search <= #0.1ns cycle % 3 == 0;
          lk_tx_rd_start <= #0.1ns cycle % 3 == 1;
          lk_tx_rd_slot <= #0.1ns 8'(cycle);
        end
        #0.1ns core_rst_n = 1'b1;
      end
    join
    release_cycle = core_cycle;
    core_known = 1;
    @(posedge core_clk);
    lk_tx_search <= #0.1ns 1'b0;
    lk_tx_rd_start <= #0.1ns 1'b0;
    wait (core_cycle == release_cycle + LIVE_EDGE - 1);
    slots = SLOTS_DATA;
    restart = 1;
    @(posedge core_clk);
    #0.05ns;
    first_slot = slot;
    first_slices = slices;
    @(negedge core_clk);
    if (checked) begin
      core_quiet = 0;
      check_outputs(core_cycle);
      if ({lk_rx_valid, lk_rx_first, lk_rx_lock, lk_rx_ready} !== 4'b0000)
        fail("valid, first, lock or ready not at its reset value when the core reset ends");
    end
    slots = SLOTS_TRAIN;
    wait (core_cycle == release_cycle + LIVE_EDGE + 2);
    marker_quiet = 0;
    @(negedge core_clk);
    check_first_codeword();
  endtask

  task automatic check_first_codeword();
    codeword_t codeword;
    word_t expected [4];
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 30; j++)
        codeword[30 * k + j] = first_slices[k][8 * j +: 8];
    encode(codeword, first_slot);
    to_words(codeword, expected);
    for (int c = 0; c < 4; c++) begin
      if (phy_tx_data !== expected[c]) begin
        fail($sformatf("word %0d of the first slot after the core reset is not on phy_tx_data", c));
        return;
      end
      @(negedge core_clk);
    end
    $display("activity: first slot %0d after the core reset sent at cycle %0d", first_slot, core_cycle - 4);
  endtask

  // receive reset
  task automatic rx_reset(input bit checked);
    rx_rst_n = 1'b0;
    rx_foreign = 1;
    steady = 0;
    fork
      begin
        if (checked) begin
          core_cycles(GRACE_CYCLES);
          rx_quiet = 1;
        end
      end
      begin
        #(RESET_CYCLES * 1.0ns);
        rx_rst_n = 1'b1;
        repeat (RX_LIVE_EDGE - 2) @(posedge rx_clk);
        #0.01ns rx_foreign = 0;
        repeat (2) @(posedge rx_clk);
        @(posedge core_clk);
      end
    join
    @(negedge core_clk);
    if (checked) begin
      rx_quiet = 0;
      check_outputs(core_cycle);
    end
  endtask

  // the reset under test; together, every pin falls at the same time and
  // rises after its own minimum length
  task automatic apply_reset(input string kind, input bit checked);
    case (kind)
      "core": core_reset(checked);
      "rx": rx_reset(checked);
      default: fork
        core_reset(checked);
        rx_reset(checked);
      join
    endcase
  endtask

  // link up and traffic
  task automatic bring_up(input string phase);
    int decoded;
    slots = SLOTS_TRAIN;
    core_cycles(8);
    lk_tx_search = 1'b1;
    core_cycles(1);
    lk_tx_search = 1'b0;
    for (int cycle = 0; lk_rx_ready !== 1'b1; cycle++) begin
      if (cycle == 600) begin
        fail($sformatf("no lk_rx_ready %s", phase));
        return;
      end
      core_cycles(1);
    end
    lk_tx_rd_slot = lk_rx_ready_slot;
    lk_tx_rd_start = 1'b1;
    read_blocked = 0;
    core_cycles(1);
    lk_tx_rd_start = 1'b0;
    core_cycles(80);
    slots = SLOTS_DATA;
    core_cycles(40);
    steady = 1;
    decoded = good_codewords;
    core_cycles(4 * STEADY_CODEWORDS + 20);
    if (good_codewords - decoded < STEADY_CODEWORDS)
      fail($sformatf("%0d good data codewords %s", good_codewords - decoded, phase));
    else
      $display("activity: %0d good data codewords %s", good_codewords - decoded, phase);
  endtask

  // pointer crossing
  // the write pointer reaching POINTER_TARGET is the transfer; offset k drops
  // the pins in the middle of the k-th core cycle from the one that holds its
  // launch, so negative offsets let the synchronized reset meet it
  function automatic int pointer_binary();
    logic [5:0] gray = dut.u_rx_capture.write_pointer_gray;
    int value = 0;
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
      @(posedge rx_clk);
    end
    launch = $realtime + 8 * 1.0ns;
    first_edge = 0.5ns + ($floor((launch - 0.5ns) / 1.0ns) + 1) * 1.0ns;
    #(first_edge + (k - 0.5) * 1.0ns - $realtime);
    $display("activity: pointer %0d launched at %0.3f ns, pins fall at %0.3f ns (offset %0d)",
             POINTER_TARGET, launch, $realtime, k);
  endtask

  initial begin
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("offset=%d", offset));
    init_tables();

    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    lk_tx_valid = 1'b0;
    lk_tx_first = 1'b0;
    lk_tx_train = 1'b0;
    lk_tx_slot = '0;
    lk_tx_flags = '0;
    lk_tx_data = '0;
    lk_tx_search = 1'b0;
    lk_tx_rd_start = 1'b0;
    lk_tx_rd_slot = '0;
    cfg_lane_en = 16'hffff;
    cfg_loss_limit = 4'd4;
    phy_rx_data = '0;

    // from the random start state, the other domain is reset first so that the
    // one under test is still in its drawn state when its reset comes
    core_cycles(2);
    #0.4ns;
    case (reset_kind)
      "core": begin
        rx_reset(0);
        core_cycles(4);
      end
      "rx": begin
        core_reset(0);
        core_cycles(4);
      end
      default: ;
    endcase
    $display("activity: %s reset from the start state at cycle %0d", reset_kind, core_cycle);
    apply_reset(reset_kind, 1);
    bring_up("after the reset from the start state");

    place_in_crossing(offset);
    apply_reset(reset_kind, 1);
    bring_up("after the reset in the pointer crossing");

    $display("activity: %0d good data codewords in all", good_codewords);
    if (errors == 0 && unknown_count.size() == 0)
      $display("reset-random passed");
    else
      $display("reset-random failed, %0d errors", errors + unknown_count.size());
    $finish;
  end

endmodule
