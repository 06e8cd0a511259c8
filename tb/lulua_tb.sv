`timescale 1ns/1ps

module lulua_tb;
  import lulua_ref_pkg::*;
  import lulua_bench_pkg::*;

  // port latencies of the nak-to-replay bound
  localparam int L_FAB = 2;
  localparam int L_TX = 3;
  localparam int NAK_BOUND = 8;

  localparam int HISTORY = 64;
  localparam bit [31:0] TAG_PARTNER = 32'h5041_5254;
  localparam bit [31:0] TAG_FABRIC = 32'h4641_4252;

  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_LANE_EN_LO = 12'h004;
  localparam bit [11:0] REG_LANE_EN_HI = 12'h008;
  localparam bit [11:0] REG_REPLAY = 12'h00C;
  localparam bit [11:0] REG_LOCK = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_CNT_CORRECTED = 12'h020;
  localparam bit [11:0] REG_CNT_UNCORRECTABLE = 12'h024;
  localparam bit [11:0] REG_CNT_CRC = 12'h028;
  localparam bit [11:0] REG_CNT_NAK = 12'h02C;
  localparam bit [11:0] REG_CNT_REWIND = 12'h030;
  localparam bit [11:0] REG_CNT_RETRAIN = 12'h034;
  localparam bit [11:0] REG_CNT_STATE_LOSS = 12'h038;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;

  string test_name;
  int unsigned seed = 0;
  real period_ns = 0.0;
  prng rng;
  lulua_partner partner;

  // clocks and resets
  logic core_clk = 0;
  logic [3:0] rx_clk = 0;
  real rx_phase [4] = '{default: 0.0};
  logic core_rst_n = 1;
  logic axi_rst_n = 1;
  logic [3:0] rx_rst_n = 4'hF;
  bit core_rst_n_next = 1;
  bit axi_rst_n_next = 1;
  bit [3:0] rx_rst_n_next = 4'hF;

  // dut ports
  logic test_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = 0;
  wire [19:0] scan_out;
  wire axi_clk_phase;
  logic fab_tx_valid = 0;
  logic fab_tx_first = 0;
  logic [959:0] fab_tx_data = 0;
  wire fab_tx_credit;
  wire fab_rx_valid;
  wire fab_rx_first;
  wire [959:0] fab_rx_data;
  logic fab_rx_credit = 0;
  wire fab_link_up;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = 0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = 0;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [255:0] phy_tx_data [4];
  logic [255:0] phy_rx_data [4] = '{default: 0};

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
    .phy1_tx_data(phy_tx_data[1]),
    .phy2_tx_data(phy_tx_data[2]),
    .phy3_tx_data(phy_tx_data[3]),
    .phy0_rx_data(phy_rx_data[0]),
    .phy1_rx_data(phy_rx_data[1]),
    .phy2_rx_data(phy_rx_data[2]),
    .phy3_rx_data(phy_rx_data[3]),
    .phy0_rx_clk(rx_clk[0]),
    .phy1_rx_clk(rx_clk[1]),
    .phy2_rx_clk(rx_clk[2]),
    .phy3_rx_clk(rx_clk[3]),
    .phy0_rx_rst_n(rx_rst_n[0]),
    .phy1_rx_rst_n(rx_rst_n[1]),
    .phy2_rx_rst_n(rx_rst_n[2]),
    .phy3_rx_rst_n(rx_rst_n[3])
  );

  longint cycle = 0;
  bit started = 0;

  // the master's own divided clock, realigned to axi_clk_phase
  logic axi_clk = 0;
  bit axi_edge = 0;
  bit axi_divider = 0;
  int unsigned axi_realigns = 0;

  // channel model
  word_t d2p_hist [4][HISTORY];
  word_t p2d_hist [4][HISTORY];
  word_t rx_next [4] = '{default: 0};
  bit loopback = 0;
  int p2d_latency = 8;
  int p2d_module_skew [4] = '{default: 0};
  int p2d_lane_skew [4][16];
  int d2p_latency = 6;
  int d2p_offset [4] = '{default: 0};
  bit channel_pending = 0;
  int pending_p2d_latency = 0;
  int pending_d2p_latency = 0;
  int pending_module_skew [4] = '{default: 0};
  int pending_lane_skew [4][16];
  int unsigned seen_train_entries = 0;
  longint loop_fault_cycle = -1;

  // fabric transmit driver
  int fab_credits = 0;
  longint credit_ready [$];
  int tx_beat = 0;
  flit tx_flit;
  bit driver_enable = 1;
  bit driver_hold = 0;
  bit core_reset_request = 0;
  longint core_reset_cycle = -1;
  bit reset_all = 0;
  bit reset_phase = 0;
  longint reset_release = 0;
  bit release_first_credit_only = 0;
  int unsigned driver_percent = 100;
  int credit_delay = 4;
  bit driver_junk = 0;
  int unsigned driver_next_id = 1;
  int unsigned driver_flits = 0;
  bit nx_tx_valid = 0;
  bit nx_tx_first = 0;
  beat_t nx_tx_data = 0;
  flit loop_q [$];

  // fabric receive sink
  int sink_held = 0;
  longint credit_return [$];
  int sink_capacity = 2;
  int sink_delay = 4;
  bit sink_stall = 0;
  bit sink_first_only = 0;
  int sink_topup = 0;
  int rx_beat = 0;
  flit rx_expected;
  int unsigned sink_flits = 0;
  bit early_credit = 0;
  int unsigned release_flits = 0;
  int unsigned rx_last_id = 0;
  longint rx_last_at = 0;
  int unsigned watch_id = 0;
  longint watch_at = 0;
  bit nx_rx_credit = 0;

  // throughput windows
  bit window_on = 0;
  int unsigned window_tx_count = 0;
  int unsigned window_rx_count = 0;
  longint window_tx_first = 0;
  longint window_tx_last = 0;
  longint window_rx_first = 0;
  longint window_rx_last = 0;

  // axi master
  bit ax_req = 0;
  bit ax_busy = 0;
  bit ax_done = 0;
  bit ax_dropped = 0;
  bit ax_req_write = 0;
  bit ax_req_read = 0;
  bit [11:0] ax_req_addr = 0;
  bit [11:0] ax_req_raddr = 0;
  bit [31:0] ax_req_data = 0;
  bit [3:0] ax_req_strb = 0;
  bit aw_pending = 0;
  bit w_pending = 0;
  bit ar_pending = 0;
  bit b_wait = 0;
  bit r_wait = 0;
  bit bready_now = 0;
  bit rready_now = 0;
  bit [1:0] ax_bresp = 0;
  bit [1:0] ax_rresp = 0;
  bit [31:0] ax_rdata = 0;
  int unsigned axi_ready_percent = 100;
  int unsigned axi_accesses = 0;
  longint write_taken_at = 0;

  // register values expected back
  bit [31:0] expected_replay = 32'h0200_0008;
  bit [31:0] expected_lock = 32'h0000_0004;

  // counter baselines at the last clear
  int unsigned base_corrected = 0;
  int unsigned base_uncorrectable = 0;
  int unsigned base_crc = 0;
  int unsigned base_naks = 0;

  // monitors
  int unsigned link_rises = 0;
  int unsigned link_falls = 0;
  bit link_prev = 0;
  bit phase_prev = 0;
  int unsigned core_resets = 0;
  int unsigned axi_resets = 0;
  longint core_reset_at = -100;
  longint core_release_at = -100;
  longint live_from = 0;
  bit release_checks = 0;
  longint axi_reset_at = -100;
  longint axi_release_at = -100;

  function automatic int history_index(longint at);
    return int'(at & (HISTORY - 1));
  endfunction

  // partner to dut, one word per receive clock edge
  function automatic word_t channel_word(int m);
    word_t w;
    int delay;
    for (int l = 0; l < 16; l++) begin
      delay = p2d_latency + p2d_module_skew[m] + p2d_lane_skew[m][l];
      if (loopback)
        w[16 * l +: 16] = d2p_hist[m][history_index(cycle - delay)][16 * l +: 16];
      else
        w[16 * l +: 16] = p2d_hist[m][history_index(cycle - delay)][16 * l +: 16];
    end
    return w;
  endfunction

  for (genvar m = 0; m < 4; m++) begin : g_rx
    always @(posedge rx_clk[m])
      rx_next[m] = channel_word(m);

    always @(negedge rx_clk[m]) begin
      phy_rx_data[m] = rx_next[m];
      rx_rst_n[m] = rx_rst_n_next[m];
    end
  end

  function automatic int min_lane_skew(int m);
    int low;
    low = p2d_lane_skew[m][0];
    for (int l = 1; l < 16; l++)
      if (p2d_lane_skew[m][l] < low)
        low = p2d_lane_skew[m][l];
    return low;
  endfunction

  function automatic void apply_channel();
    p2d_latency = pending_p2d_latency;
    d2p_latency = pending_d2p_latency;
    for (int m = 0; m < 4; m++) begin
      p2d_module_skew[m] = pending_module_skew[m];
      for (int l = 0; l < 16; l++)
        p2d_lane_skew[m][l] = pending_lane_skew[m][l];
    end
    partner.arrive_delay = p2d_latency + p2d_module_skew[0] + min_lane_skew(0);
    channel_pending = 0;
  endfunction

  // lane skew within a group of four at most 3, every lane within the spread given
  function automatic void draw_channel(int p2d_lat, int d2p_lat, int module_skew [4], int group_spread);
    pending_p2d_latency = p2d_lat;
    pending_d2p_latency = d2p_lat;
    for (int m = 0; m < 4; m++) begin
      pending_module_skew[m] = module_skew[m];
      for (int l = 0; l < 16; l++)
        pending_lane_skew[m][l] = group_spread == 0 ? 0 : rng.below(group_spread + 1);
    end
  endfunction

  function automatic int channel_spread();
    int low, high, d;
    low = 1000;
    high = -1000;
    for (int m = 0; m < 4; m++)
      for (int l = 0; l < 16; l++) begin
        d = pending_module_skew[m] + pending_lane_skew[m][l];
        if (d < low)
          low = d;
        if (d > high)
          high = d;
      end
    return high - low;
  endfunction

  // fabric transmit

  function automatic void fabric_tx_step();
    if (core_rst_n !== 1'b1 || !core_rst_n_next) begin
      fab_credits = 0;
      credit_ready.delete();
      tx_beat = 0;
      nx_tx_valid = 0;
      nx_tx_first = 0;
      return;
    end
    if (fab_tx_credit === 1'b1) begin
      fab_credits++;
      credit_ready.push_back(cycle + credit_delay - 1);
      if (fab_credits > 2)
        check(0, $sformatf("fabric holds %0d transmit credits, the buffer has two", fab_credits));
    end

    nx_tx_valid = 0;
    nx_tx_first = 0;
    if (tx_beat != 0) begin
      nx_tx_valid = 1;
      nx_tx_data = tx_flit.beat[tx_beat];
      tx_beat = (tx_beat + 1) % 4;
    end else if (driver_enable && !driver_hold && fab_credits > 0 && credit_ready[0] <= cycle
                 && cycle + 1 >= live_from && (driver_percent >= 100 || rng.chance(driver_percent))) begin
      tx_flit = new(driver_next_id, TAG_FABRIC, {32'(seed), 32'd1});
      tx_flit.epoch = partner.current_epoch;
      driver_next_id++;
      driver_flits++;
      if (loopback)
        loop_q.push_back(tx_flit);
      else
        partner.expect_q.push_back(tx_flit);
      nx_tx_valid = 1;
      nx_tx_first = 1;
      nx_tx_data = tx_flit.beat[0];
      if (driver_junk)
        nx_tx_data[31:0] = rng.next() | 32'h1;
      tx_beat = 1;
      fab_credits--;
      void'(credit_ready.pop_front());
      if (window_on) begin
        if (window_tx_count == 0)
          window_tx_first = cycle + 1;
        window_tx_last = cycle + 1;
        window_tx_count++;
      end
    end

    if (!nx_tx_valid && ((core_reset_request && axi_edge == reset_phase) || cycle == core_reset_cycle)) begin
      core_reset_request = 0;
      core_reset_cycle = -1;
      reset_release = cycle + 16;
      core_rst_n_next = 0;
      if (reset_all) begin
        axi_rst_n_next = 0;
        rx_rst_n_next = 0;
      end
    end
  endfunction

  // fabric receive

  function automatic void sink_flit_start();
    flit f;
    f = null;
    if (loopback) begin
      if (loop_q.size() != 0)
        f = loop_q.pop_front();
    end else if (partner.sent_q.size() != 0) begin
      f = partner.sent_q.pop_front();
    end
    rx_expected = f;
    if (f == null) begin
      check(0, $sformatf("fab_rx flit id %0d delivered, nothing more was sent", fab_rx_data[63:32]));
    end else begin
      rx_last_id = f.id;
      rx_last_at = cycle;
      if (f.id == watch_id)
        watch_at = cycle;
    end
  endfunction

  function automatic void fabric_rx_step();
    beat_t data;
    if (core_rst_n !== 1'b1) begin
      sink_held = 0;
      credit_return.delete();
      rx_beat = 0;
      nx_rx_credit = 0;
      return;
    end

    data = fab_rx_data;
    if (fab_rx_valid === 1'b1) begin
      if (fab_rx_first === 1'b1) begin
        if (rx_beat != 0)
          check(0, "fab_rx_first inside a flit");
        if (sink_held <= 0 && early_credit && sink_flits - release_flits == 1)
          check(0, "second flit after a core reset delivered, paid by the credit at the 7th edge, which is dropped");
        else if (sink_held <= 0)
          check(0, $sformatf("flit delivered without receive credit, %0d cycles after core_rst_n rose",
                             cycle - core_release_at));
        if (sink_held > 0)
          sink_held--;
        rx_beat = 0;
        sink_flit_start();
        if (data[31:0] != 0)
          check(0, $sformatf("fab_rx beat 0 bits 31:0 are %h", data[31:0]));
        if (rx_expected != null)
          foreach (partner.naks[i])
            if (partner.naks[i].flit_id == rx_expected.id && !partner.naks[i].have_hdr) begin
              partner.naks[i].have_hdr = 1;
              partner.naks[i].t_hdr = cycle;
            end
        if (window_on) begin
          if (window_rx_count == 0)
            window_rx_first = cycle;
          window_rx_last = cycle;
          window_rx_count++;
        end
      end else if (rx_beat == 0) begin
        check(0, "fab_rx beat without fab_rx_first");
        rx_beat = 1;
      end
      if (rx_expected != null) begin
        if (rx_beat == 0 && data[959:32] != rx_expected.beat[0][959:32])
          check(0, $sformatf("fab_rx flit id %0d, expected id %0d", data[63:32], rx_expected.id));
        if (rx_beat != 0 && data != rx_expected.beat[rx_beat])
          check(0, $sformatf("fab_rx flit id %0d beat %0d differs", rx_expected.id, rx_beat));
      end
      rx_beat++;
      if (rx_beat == 4) begin
        rx_beat = 0;
        sink_flits++;
        if (sink_first_only) begin
          sink_first_only = 0;
          repeat (sink_topup)
            credit_return.push_back(cycle);
        end
        credit_return.push_back(cycle + sink_delay - 1);
      end
    end else if (rx_beat != 0) begin
      check(0, $sformatf("fab_rx flit broken after beat %0d", rx_beat - 1));
      rx_beat = 0;
    end

    if (fab_rx_credit === 1'b1 && cycle >= live_from)
      sink_held++;
    nx_rx_credit = 0;

    // a pulse at the 7th edge after a core reset must be dropped
    if (sink_first_only && early_credit && cycle == live_from - 2)
      nx_rx_credit = 1;
    if (cycle == live_from - 1)
      sink_release();
    if (!nx_rx_credit && !sink_stall && credit_return.size() != 0 && credit_return[0] <= cycle) begin
      nx_rx_credit = 1;
      void'(credit_return.pop_front());
    end
  endfunction

  // credits from the first edge at which the bridge counts them
  function automatic void sink_release();
    sink_held = 0;
    release_flits = sink_flits;
    credit_return.delete();
    if (sink_first_only) begin
      sink_topup = sink_capacity - 1;
      credit_return.push_back(cycle);
    end else begin
      for (int i = 0; i < sink_capacity; i++)
        credit_return.push_back(cycle);
    end
  endfunction

  // axi master

  function automatic void axi_start();
    ax_busy = 1;
    ax_req = 0;
    aw_pending = ax_req_write;
    w_pending = ax_req_write;
    ar_pending = ax_req_read;
    b_wait = ax_req_write;
    r_wait = ax_req_read;
    axi_accesses++;
  endfunction

  function automatic void axi_step();
    bit write_open;
    if (axi_rst_n !== 1'b1) begin
      if (ax_busy || (ax_req && !axi_rst_n_next)) begin
        ax_busy = 0;
        ax_req = 0;
        ax_dropped = 1;
        ax_done = 1;
      end
      aw_pending = 0;
      w_pending = 0;
      ar_pending = 0;
      b_wait = 0;
      r_wait = 0;
      return;
    end
    if (!axi_edge)
      return;

    if (s_axi_bvalid === 1'b1 && !b_wait)
      check(0, "bvalid with no write outstanding");
    if (s_axi_rvalid === 1'b1 && !r_wait)
      check(0, "rvalid with no read outstanding");
    if (b_wait && s_axi_bvalid === 1'b1 && (aw_pending || w_pending))
      check(0, "bvalid before the write was taken");
    if (r_wait && s_axi_rvalid === 1'b1 && ar_pending)
      check(0, "rvalid before the read was taken");
    write_open = aw_pending || w_pending;
    if (aw_pending && s_axi_awready === 1'b1)
      aw_pending = 0;
    if (w_pending && s_axi_wready === 1'b1)
      w_pending = 0;
    if (write_open && !aw_pending && !w_pending)
      write_taken_at = cycle;
    if (ar_pending && s_axi_arready === 1'b1)
      ar_pending = 0;
    if (b_wait && s_axi_bvalid === 1'b1) begin
      if (bready_now) begin
        b_wait = 0;
        ax_bresp = s_axi_bresp;
      end
    end
    if (r_wait && s_axi_rvalid === 1'b1) begin
      if (rready_now) begin
        r_wait = 0;
        ax_rresp = s_axi_rresp;
        ax_rdata = s_axi_rdata;
      end
    end
    if (ax_busy && !aw_pending && !w_pending && !ar_pending && !b_wait && !r_wait) begin
      ax_busy = 0;
      ax_done = 1;
    end
    if (!ax_busy && ax_req)
      axi_start();
    bready_now = axi_ready_percent >= 100 || rng.chance(axi_ready_percent);
    rready_now = axi_ready_percent >= 100 || rng.chance(axi_ready_percent);
  endfunction

  // monitors

  function automatic void monitor_step();
    bit up;
    up = (fab_link_up === 1'b1);
    if (up && !link_prev)
      link_rises++;
    if (!up && link_prev)
      link_falls++;
    link_prev = up;

    if (axi_rst_n === 1'b1 && cycle > axi_release_at + 8 && cycle > 40 && axi_clk_phase === phase_prev)
      check(0, "axi_clk_phase does not alternate");
    phase_prev = (axi_clk_phase === 1'b1);

    if (core_rst_n === 1'b0 && cycle > core_reset_at + 8) begin
      if (fab_tx_credit === 1'b1 || fab_rx_valid === 1'b1 || fab_link_up === 1'b1)
        check(0, "fabric outputs active during a core reset");
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)
        check(0, "axi ready during a core reset");
    end

    // released pin, ports not yet live
    if (release_checks && core_rst_n === 1'b1 && cycle < live_from) begin
      if (fab_tx_credit === 1'b1)
        check(0, $sformatf("fab_tx_credit at edge %0d after core_rst_n rose", cycle - core_release_at));
      if (fab_rx_valid === 1'b1 || fab_link_up === 1'b1)
        check(0, $sformatf("fab_rx_valid or fab_link_up at edge %0d after core_rst_n rose", cycle - core_release_at));
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)
        check(0, $sformatf("axi ready (aw %0d, w %0d, ar %0d) at edge %0d after core_rst_n rose", s_axi_awready,
                           s_axi_wready, s_axi_arready, cycle - core_release_at));
    end
    if (axi_rst_n === 1'b0 && cycle > axi_reset_at + 8 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      check(0, "axi valid 8 cycles into an axi reset");
  endfunction

  function automatic void partner_step();
    word_t in [4];
    word_t out [4];
    if (partner.train_entries != seen_train_entries) begin
      seen_train_entries = partner.train_entries;
      for (int m = 0; m < 4; m++)
        d2p_offset[m] = 0;
      if (channel_pending)
        apply_channel();
    end
    for (int m = 0; m < 4; m++)
      in[m] = started ? d2p_hist[m][history_index(cycle - d2p_latency - d2p_offset[m])] : '0;
    partner.step(cycle, in, cycle - d2p_latency - d2p_offset[0], out);
    for (int m = 0; m < 4; m++)
      p2d_hist[m][history_index(cycle)] = out[m];
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    now_cycle = cycle;
    axi_edge = axi_divider;
    if (axi_clk_phase === !axi_edge) begin
      axi_edge = axi_clk_phase;
      axi_realigns++;
    end
    axi_divider = !axi_edge;
    axi_clk <= axi_edge;
    for (int m = 0; m < 4; m++)
      d2p_hist[m][history_index(cycle)] = phy_tx_data[m];
    if (cycle == loop_fault_cycle) begin
      d2p_hist[1][history_index(cycle)][7:0] = d2p_hist[1][history_index(cycle)][7:0] ^ 8'h21;
      d2p_hist[1][history_index(cycle)][39:32] = d2p_hist[1][history_index(cycle)][39:32] ^ 8'h42;
      d2p_hist[1][history_index(cycle)][71:64] = d2p_hist[1][history_index(cycle)][71:64] ^ 8'h84;
    end
    if (loopback && channel_pending && fab_link_up !== 1'b1)
      apply_channel();
    if (reset_release != 0 && cycle == reset_release) begin
      reset_release = 0;
      sink_first_only = release_first_credit_only;
      core_rst_n_next = 1;
      if (reset_all) begin
        axi_rst_n_next = 1;
        rx_rst_n_next = 4'hF;
      end
    end
    if (started) begin
      monitor_step();
      fabric_tx_step();
      fabric_rx_step();
      axi_step();
    end
    if (!loopback)
      partner_step();
  end

  // inputs change half a cycle after the sampling edge
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && !core_rst_n_next) begin
      core_resets++;
      core_reset_at = cycle;
      partner.current_epoch++;
      partner.dut_loss_allowed = 1;
      expected_replay = 32'h0200_0008;
      expected_lock = 32'h0000_0004;
      base_corrected = partner.predicted_corrected;
      base_uncorrectable = partner.predicted_uncorrectable;
      base_crc = partner.predicted_crc;
      base_naks = partner.rx_naks;
    end
    if (core_rst_n === 1'b0 && core_rst_n_next) begin
      core_release_at = cycle;
      live_from = cycle + 8;
      started = 1;
    end
    if (axi_rst_n === 1'b1 && !axi_rst_n_next) begin
      axi_resets++;
      axi_reset_at = cycle;
    end
    if (axi_rst_n === 1'b0 && axi_rst_n_next) begin
      axi_release_at = cycle;
      if (!ax_busy && ax_req)
        axi_start();
    end

    if (!core_rst_n_next) begin
      fab_tx_valid = 0;
      fab_tx_first = 0;
      fab_rx_credit = 0;
    end else begin
      fab_tx_valid = nx_tx_valid;
      fab_tx_first = nx_tx_first;
      fab_tx_data = nx_tx_data;
      fab_rx_credit = nx_rx_credit;
    end
    core_rst_n = core_rst_n_next;

    if (!axi_rst_n_next) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_arvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
    end else begin
      s_axi_awvalid = aw_pending;
      s_axi_wvalid = w_pending;
      s_axi_arvalid = ar_pending;
      s_axi_awaddr = ax_req_addr;
      s_axi_wdata = ax_req_data;
      s_axi_wstrb = ax_req_strb;
      s_axi_araddr = ax_req_raddr;
      s_axi_bready = b_wait && bready_now;
      s_axi_rready = r_wait && rready_now;
    end
    axi_rst_n = axi_rst_n_next;
  end

  // register access

  task automatic axi_access(input bit write, input bit read, input bit [11:0] addr, input bit [31:0] data,
                            input bit [3:0] strb, input bit [11:0] raddr,
                            output bit [1:0] bresp, output bit [1:0] rresp, output bit [31:0] rdata,
                            output bit dropped);
    int waited;
    waited = 0;
    while (ax_busy || ax_req)
      @(posedge core_clk);
    ax_req_write = write;
    ax_req_read = read;
    ax_req_addr = addr;
    ax_req_data = data;
    ax_req_strb = strb;
    ax_req_raddr = raddr;
    ax_done = 0;
    ax_dropped = 0;
    ax_req = 1;
    while (!ax_done && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    check(ax_done, $sformatf("axi access to %h did not complete", write ? addr : raddr));
    if (!ax_done) begin
      ax_req = 0;
      ax_busy = 0;
      aw_pending = 0;
      w_pending = 0;
      ar_pending = 0;
      b_wait = 0;
      r_wait = 0;
    end
    bresp = ax_bresp;
    rresp = ax_rresp;
    rdata = ax_rdata;
    dropped = ax_dropped;
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF,
                           input bit [1:0] expect_resp = RESP_OKAY);
    bit [1:0] bresp, rresp;
    bit [31:0] rdata;
    bit dropped;
    axi_access(1, 0, addr, data, strb, 0, bresp, rresp, rdata, dropped);
    check(!dropped && bresp == expect_resp, $sformatf("write %h: bresp %0d, expected %0d", addr, bresp, expect_resp));
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data, input bit [1:0] expect_resp = RESP_OKAY);
    bit [1:0] bresp, rresp;
    bit dropped;
    axi_access(0, 1, 0, 0, 0, addr, bresp, rresp, data, dropped);
    check(!dropped && rresp == expect_resp, $sformatf("read %h: rresp %0d, expected %0d", addr, rresp, expect_resp));
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    check(data == expected, $sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  // background register traffic during resets
  bit axi_traffic_on = 0;
  bit axi_traffic_running = 0;
  int unsigned axi_traffic_done = 0;

  task automatic axi_traffic();
    bit [1:0] bresp, rresp;
    bit [31:0] rdata;
    bit dropped;
    bit write;
    bit [11:0] addr;
    int unsigned core_before, axi_before;
    bit in_axi_reset;
    axi_traffic_running = 1;
    while (axi_traffic_on) begin
      write = rng.chance(30);
      addr = write ? REG_LOCK : (rng.chance(50) ? REG_STATUS : REG_REPLAY);
      core_before = core_resets;
      axi_before = axi_resets;
      in_axi_reset = (axi_rst_n !== 1'b1);
      axi_access(write, !write, addr, expected_lock, 4'hF, addr, bresp, rresp, rdata, dropped);
      if (dropped) begin
        check(in_axi_reset || axi_resets != axi_before, "axi access dropped without an axi reset");
      end else if (core_resets == core_before && core_rst_n === 1'b1) begin
        check((write ? bresp : rresp) == RESP_OKAY, $sformatf("background access to %h got %0d", addr,
                                                               write ? bresp : rresp));
        if (!write && addr == REG_REPLAY)
          check(rdata == expected_replay, $sformatf("REPLAY read %h, expected %h", rdata, expected_replay));
      end else begin
        check((write ? bresp : rresp) inside {RESP_OKAY, RESP_SLVERR}, "bad response around a core reset");
      end
      axi_traffic_done++;
      repeat (rng.below(6))
        @(posedge core_clk);
    end
    axi_traffic_running = 0;
  endtask

  // axi reset alone in mid-traffic, with a read, or a write and a read of LOCK, presented in the cycle it ends
  task automatic axi_reset_pulse(input string what, input int delay, input bit write_first = 0);
    bit traffic;
    int waited;
    bit [31:0] lock_value;
    traffic = axi_traffic_on;
    wait_cycles(delay);
    axi_traffic_on = 0;
    axi_rst_n_next = 0;
    wait_cycles(16);
    while (axi_traffic_running)
      @(posedge core_clk);
    lock_value = expected_lock == 32'h6 ? 32'h5 : 32'h6;
    ax_req_write = write_first;
    ax_req_read = 1;
    ax_req_addr = REG_LOCK;
    ax_req_data = lock_value;
    ax_req_strb = 4'hF;
    ax_req_raddr = write_first ? REG_LOCK : REG_REPLAY;
    ax_done = 0;
    ax_dropped = 0;
    ax_req = 1;
    axi_rst_n_next = 1;
    waited = 0;
    while (!ax_done && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (write_first) begin
      check(ax_done && !ax_dropped && ax_bresp == RESP_OKAY && ax_rresp == RESP_OKAY && ax_rdata == lock_value,
            $sformatf("%s: write and read of LOCK in the first cycle after the axi reset gave done %0d, %0d %0d %h",
                      what, ax_done, ax_bresp, ax_rresp, ax_rdata));
      expected_lock = lock_value;
    end else begin
      check(ax_done && !ax_dropped && ax_rresp == RESP_OKAY && ax_rdata == expected_replay,
            $sformatf("%s: first access after the axi reset gave done %0d, %0d %h", what, ax_done, ax_rresp,
                      ax_rdata));
    end
    if (!ax_done) begin
      ax_req = 0;
      ax_busy = 0;
      aw_pending = 0;
      w_pending = 0;
      ar_pending = 0;
      b_wait = 0;
      r_wait = 0;
    end
    if (traffic)
      start_axi_traffic();
  endtask

  task automatic start_axi_traffic();
    axi_traffic_on = 1;
    fork
      axi_traffic();
    join_none
    @(posedge core_clk);
  endtask

  task automatic stop_axi_traffic();
    axi_traffic_on = 0;
    while (axi_traffic_running)
      @(posedge core_clk);
  endtask

  // common steps

  task automatic wait_cycles(int n);
    repeat (n)
      @(posedge core_clk);
  endtask

  function automatic bit link_ready();
    if (fab_link_up !== 1'b1)
      return 0;
    return loopback || (partner.state == LS_DATA && partner.rx_data);
  endfunction

  task automatic wait_link_up(input string what, input int timeout = 4000);
    int waited;
    waited = 0;
    while (!link_ready() && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    check(link_ready(), $sformatf("%s: link not up after %0d cycles", what, timeout));
    if (link_ready())
      note($sformatf("%s: link up after %0d cycles", what, waited));
  endtask

  task automatic wait_link_down(input string what, input int timeout = 600);
    int waited;
    waited = 0;
    while (fab_link_up === 1'b1 && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    check(fab_link_up !== 1'b1, $sformatf("%s: link did not drop", what));
  endtask

  // a core reset is granted at a fabric flit boundary, because a cut flit is a fabric error
  task automatic core_reset_pulse(input bit all, input bit phase, input bit first_credit_only = 0);
    driver_hold = 1;
    reset_all = all;
    reset_phase = phase;
    release_first_credit_only = first_credit_only;
    core_reset_request = 1;
    while (core_reset_request)
      @(posedge core_clk);
    driver_hold = 0;
    while (reset_release != 0)
      @(posedge core_clk);
  endtask

  task automatic power_on();
    wait_cycles(3);
    core_rst_n_next = 0;
    axi_rst_n_next = 0;
    rx_rst_n_next = 0;
    wait_cycles(24);
    core_rst_n_next = 1;
    axi_rst_n_next = 1;
    rx_rst_n_next = 4'hF;
    wait_link_up("power-on");
  endtask

  // every flit sent so far must come out once, in order
  task automatic drain(input string what, input int timeout = 3000);
    int waited;
    bit driver_was;
    bit source_was;
    waited = 0;
    while (waited < timeout && (partner.tx_faults.size() != 0 || partner.rx_faults.size() != 0)) begin
      @(posedge core_clk);
      waited++;
    end
    check(partner.tx_faults.size() == 0 && partner.rx_faults.size() == 0, $sformatf("%s: armed faults never used", what));
    driver_was = driver_enable;
    source_was = partner.source_enable;
    driver_enable = 0;
    partner.source_enable = 0;
    wait_cycles(40);
    waited = 0;
    while (waited < timeout && (tx_beat != 0 || rx_beat != 0 || partner.expect_q.size() != 0
                                || partner.sent_q.size() != 0 || loop_q.size() != 0)) begin
      @(posedge core_clk);
      waited++;
    end
    check(partner.expect_q.size() == 0 && loop_q.size() == 0,
          $sformatf("%s: %0d fabric flits never reached the far end", what, partner.expect_q.size() + loop_q.size()));
    check(partner.sent_q.size() == 0,
          $sformatf("%s: %0d far-end flits never reached fab_rx", what, partner.sent_q.size()));
    note($sformatf("%s: drained, %0d fabric flits and %0d far-end flits delivered so far", what,
                   partner.rx_delivered, sink_flits));
    driver_enable = driver_was;
    partner.source_enable = source_was;
  endtask

  task automatic clear_counters();
    for (bit [11:0] a = REG_CNT_CORRECTED; a <= REG_CNT_STATE_LOSS; a += 4)
      reg_write(a, 32'hFFFF_FFFF);
    base_corrected = partner.predicted_corrected;
    base_uncorrectable = partner.predicted_uncorrectable;
    base_crc = partner.predicted_crc;
    base_naks = partner.rx_naks;
  endtask

  bit [31:0] counters [7] = '{default: 0};

  // error counters against the far end's prediction, and a negative value leaves a counter unchecked
  task automatic check_counters(input string what, input bit errors_known, input int naks, input int rewinds,
                                input int retrains, input int state_losses);
    for (int i = 0; i < 7; i++)
      reg_read(REG_CNT_CORRECTED + 12'(4 * i), counters[i]);
    if (errors_known) begin
      check(counters[0] == partner.predicted_corrected - base_corrected,
            $sformatf("%s: CNT_CORRECTED %0d, expected %0d", what, counters[0],
                      partner.predicted_corrected - base_corrected));
      check(counters[1] == partner.predicted_uncorrectable - base_uncorrectable,
            $sformatf("%s: CNT_UNCORRECTABLE %0d, expected %0d", what, counters[1],
                      partner.predicted_uncorrectable - base_uncorrectable));
      check(counters[2] == partner.predicted_crc - base_crc,
            $sformatf("%s: CNT_CRC %0d, expected %0d", what, counters[2], partner.predicted_crc - base_crc));
    end
    if (!loopback)
      check(counters[3] == partner.rx_naks - base_naks,
            $sformatf("%s: CNT_NAK %0d, far end saw %0d", what, counters[3], partner.rx_naks - base_naks));
    if (naks >= 0)
      check(counters[3] == naks, $sformatf("%s: CNT_NAK %0d, expected %0d", what, counters[3], naks));
    if (rewinds >= 0)
      check(counters[4] == rewinds, $sformatf("%s: CNT_REWIND %0d, expected %0d", what, counters[4], rewinds));
    if (retrains >= 0)
      check(counters[5] == retrains, $sformatf("%s: CNT_RETRAIN %0d, expected %0d", what, counters[5], retrains));
    if (state_losses >= 0)
      check(counters[6] == state_losses,
            $sformatf("%s: CNT_STATE_LOSS %0d, expected %0d", what, counters[6], state_losses));
    note($sformatf("%s: counters %0d %0d %0d %0d %0d %0d %0d", what, counters[0], counters[1], counters[2],
                   counters[3], counters[4], counters[5], counters[6]));
  endtask

  task automatic check_status_up(input string what, input bit partner_lost);
    reg_expect(REG_STATUS, {21'd0, partner_lost, 10'h1FF}, {what, ": STATUS with the link up"});
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(REG_CTRL, 32'h0, {what, ": CTRL"});
    reg_expect(REG_LANE_EN_LO, 32'hFFFF_FFFF, {what, ": LANE_EN_LO"});
    reg_expect(REG_LANE_EN_HI, 32'hFFFF_FFFF, {what, ": LANE_EN_HI"});
    reg_expect(REG_REPLAY, 32'h0200_0008, {what, ": REPLAY"});
    reg_expect(REG_LOCK, 32'h0000_0004, {what, ": LOCK"});
  endtask

  task automatic set_replay(input int unsigned timer, input int unsigned limit);
    expected_replay = {16'(timer), 8'd0, 8'(limit)};
    reg_write(REG_REPLAY, expected_replay);
    partner.link.replay_timer = timer;
    partner.link.replay_limit = limit;
  endtask

  // retrain from software, with a new channel taking effect when the far end starts training
  task automatic retrain_channel(input string what);
    channel_pending = 1;
    reg_write(REG_CTRL, 32'h2);
    wait_link_down(what);
    wait_link_up(what);
  endtask

  task automatic arm_tx(fault_e kind, int module_index, int beat, int lane = 0, int start = 0, int length = 0,
                        int after = 0);
    partner.tx_faults.push_back('{kind: kind, module_index: module_index, beat: beat, lane: lane, start: start,
                                   length: length, after: after, replay_only: 0});
  endtask

  task automatic arm_rx(fault_e kind, int module_index, int beat, bit replay_only = 0);
    partner.rx_faults.push_back('{kind: kind, module_index: module_index, beat: beat, lane: 0, start: 0,
                                   length: 0, after: 0, replay_only: replay_only});
  endtask

  // the bridge's receiver is open again once the spoilt flit has reached fab_rx
  task automatic wait_tx_fault_closed(input string what, input int timeout = 1500);
    int waited;
    waited = 0;
    while (waited < timeout && (partner.tx_faults.size() != 0 || rx_last_id < partner.tx_fault_id)) begin
      @(posedge core_clk);
      waited++;
    end
    check(partner.tx_faults.size() == 0 && rx_last_id >= partner.tx_fault_id,
          $sformatf("%s: spoilt flit id %0d not delivered after %0d cycles", what, partner.tx_fault_id, timeout));
  endtask

  // the far end is open again once it has delivered the flit it spoilt
  task automatic wait_rx_fault_closed(input string what, input int timeout = 1500);
    int waited;
    waited = 0;
    while (waited < timeout && (partner.rx_faults.size() != 0 || partner.link.gap != GAP_OPEN
                                || !seq_ahead(partner.link.expected, partner.rx_fault_seq))) begin
      @(posedge core_clk);
      waited++;
    end
    check(partner.rx_faults.size() == 0 && partner.link.gap == GAP_OPEN
          && seq_ahead(partner.link.expected, partner.rx_fault_seq),
          $sformatf("%s: far end has not delivered spoilt seq %0d after %0d cycles", what, partner.rx_fault_seq,
                    timeout));
  endtask

  task automatic finish_run();
    note($sformatf("%0d fabric flits sent, %0d far-end flits sent, %0d far-end replays, %0d axi accesses",
                   driver_flits, partner.tx_data_flits, partner.tx_replayed_flits, axi_accesses));
    note($sformatf("link rose %0d and fell %0d times, far end trained %0d times, axi divider realigned %0d times",
                   link_rises, link_falls, partner.train_entries, axi_realigns));
    $display("FIGURE cycles %0d", cycle);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic real interval(longint first, longint last, int unsigned count);
    if (count < 2)
      return 0.0;
    return real'(last - first) / real'(count - 1);
  endfunction

  // tests

  task automatic test_workload();
    real tx_interval, rx_interval;
    power_on();
    check_reset_values("after power-on");
    check_status_up("power-on", 1);
    wait_cycles(400);
    window_on = 1;
    $display("FIGURE power_from_ns %0d", longint'($realtime));
    wait_cycles(4000);
    window_on = 0;
    $display("FIGURE power_to_ns %0d", longint'($realtime));
    tx_interval = interval(window_tx_first, window_tx_last, window_tx_count);
    rx_interval = interval(window_rx_first, window_rx_last, window_rx_count);
    $display("FIGURE flit_interval_tx %0.3f", tx_interval);
    $display("FIGURE flit_interval_rx %0.3f", rx_interval);
    $display("FIGURE codeword_interval %0.3f", rx_interval);
    note("codeword_interval is measured as the interval of flits at fab_rx, one decoded codeword per module each");
    check(window_tx_count > 900 && tx_interval <= 4.001, $sformatf("transmit below full rate: %0d flits, interval %0.3f",
                                                                 window_tx_count, tx_interval));
    check(window_rx_count > 900 && rx_interval <= 4.001, $sformatf("receive below full rate: %0d flits, interval %0.3f",
                                                                 window_rx_count, rx_interval));
    drain("workload");
    check_counters("workload", 1, 0, 0, 0, 1);
    check(link_falls == 0, "link dropped during the workload");
  endtask

  task automatic test_nak();
    int worst;
    int measured;
    int value;
    power_on();
    worst = -1000;
    measured = 0;
    for (int phase = 0; phase < 4; phase++) begin
      // same skews, channel latency one word longer each time
      if (phase != 0) begin
        pending_p2d_latency = p2d_latency + 1;
        pending_d2p_latency = d2p_latency + 1;
        for (int m = 0; m < 4; m++) begin
          pending_module_skew[m] = p2d_module_skew[m];
          for (int l = 0; l < 16; l++)
            pending_lane_skew[m][l] = p2d_lane_skew[m][l];
        end
        retrain_channel($sformatf("latency phase %0d", phase));
      end
      note($sformatf("nak phase %0d: channel latency %0d towards the dut, %0d towards the far end", phase,
                     p2d_latency, d2p_latency));
      wait_cycles(200);
      clear_counters();
      partner.naks.delete();
      for (int i = 0; i < 6; i++) begin
        arm_rx(FAULT_UNCORRECTABLE, (i + phase) % 4, i % 4);
        wait_cycles(160 + 3 * i);
      end
      wait_cycles(200);
      check_counters($sformatf("nak phase %0d", phase), 1, 0, 6, -1, -1);
      foreach (partner.naks[i]) begin
        check(partner.naks[i].on_data && partner.naks[i].have_hdr && partner.naks[i].have_slice,
              $sformatf("nak phase %0d: NAK for %0d not measured (data %0d, delivered %0d, replayed %0d)", phase,
                        partner.naks[i].n, partner.naks[i].on_data, partner.naks[i].have_hdr,
                        partner.naks[i].have_slice));
        if (partner.naks[i].have_hdr && partner.naks[i].have_slice) begin
          value = int'((partner.naks[i].t_slice - L_TX) - (partner.naks[i].t_hdr - L_FAB));
          note($sformatf("nak phase %0d: NAK for %0d, nak_to_replay %0d", phase, partner.naks[i].n, value));
          check(value <= NAK_BOUND, $sformatf("nak phase %0d: NAK for %0d took %0d cycles to replay, bound %0d",
                                              phase, partner.naks[i].n, value, NAK_BOUND));
          measured++;
          if (value > worst)
            worst = value;
        end
      end
      check(partner.naks.size() == 6, $sformatf("nak phase %0d: far end sent %0d NAKs, expected 6", phase,
                                                partner.naks.size()));
    end
    check(measured == 24, $sformatf("%0d of 24 NAKs measured", measured));
    $display("FIGURE nak_to_replay %0d", worst);
    drain("nak");
  endtask

  task automatic test_errors();
    int events;
    int lane, start;
    driver_junk = 1;
    power_on();
    wait_cycles(100);
    clear_counters();

    // DR-1
    arm_tx(FAULT_UNCORRECTABLE, 1, 2);
    wait_cycles(300);
    check(partner.link.rewinds_done == 1, $sformatf("DR-1: far end rewound %0d times", partner.link.rewinds_done));
    check_counters("DR-1 receive", 1, 1, 0, 0, -1);
    arm_rx(FAULT_UNCORRECTABLE, 2, 1);
    wait_cycles(300);
    check_counters("DR-1 transmit", 1, 1, 1, 0, -1);
    drain("DR-1");

    // a data flit lost on the way, an idle flit in its slot: the next flit is good and ahead of E, so the
    // receiver drops it, sends one NAK for the lost number and delivers both from the replay
    clear_counters();
    events = partner.link.rewinds_done;
    partner.hid_one = 0;
    partner.hide_next = 1;
    wait_cycles(300);
    check(partner.hid_one, "lost flit: the far end never hid a flit");
    check(partner.rx_naks - base_naks == 1 && partner.rx_hold_naks == 0,
          $sformatf("lost flit: far end received %0d NAKs, one expected", partner.rx_naks - base_naks));
    check(partner.link.rewinds_done == events + 1, $sformatf("lost flit: far end rewound %0d times, once expected",
                                                             partner.link.rewinds_done - events));
    check_counters("lost flit", 1, 1, 0, 0, -1);
    drain("lost flit");

    // DR-3
    clear_counters();
    events = 0;
    for (int m = 0; m < 4; m++)
      for (int b = 0; b < 4; b++)
        for (int kind = 0; kind < 2; kind++) begin
          arm_tx(kind == 0 ? FAULT_UNCORRECTABLE : FAULT_CRC, m, b);
          events++;
          wait_tx_fault_closed($sformatf("DR-3 module %0d beat %0d kind %0d", m, b, kind));
        end
    // uncorrectable alone, with bytes 0 to 123 and so the crc intact: the flag by itself makes the flit bad
    for (int m = 0; m < 4; m++) begin
      arm_tx(FAULT_PARITY, m, 0);
      events++;
      wait_tx_fault_closed($sformatf("DR-3 module %0d uncorrectable parity", m));
    end
    wait_cycles(200);
    check_counters("DR-3", 1, events, 0, 0, -1);
    drain("DR-3");

    // DR-10
    clear_counters();
    for (int i = 0; i < 4; i++) begin
      arm_tx(FAULT_LANE_WORD, i, i, rng.below(16));
      wait_cycles(60);
    end
    for (int i = 0; i < 6; i++) begin
      lane = rng.below(16);
      start = rng.below(64 - 9);
      arm_tx(FAULT_BURST, i % 4, 0, lane, start, 9);
      wait_cycles(60);
    end
    wait_cycles(200);
    check_counters("DR-10 corrected", 1, 0, 0, 0, -1);

    // corrections at the ends of the codeword, in the crc and in the parity
    clear_counters();
    arm_tx(FAULT_BYTES, 0, 0, 0, 0, 127);
    wait_cycles(40);
    arm_tx(FAULT_BYTES, 1, 0, 0, 119, 120);
    wait_cycles(40);
    arm_tx(FAULT_BYTES, 2, 0, 0, 123, 124);
    wait_cycles(40);
    arm_tx(FAULT_BYTES, 3, 0, 0, 126, 126);
    wait_cycles(40);
    for (int m = 0; m < 4; m++)
      arm_tx(FAULT_BYTES, m, 0, 0, 5 + 31 * m, 64 + m);
    wait_cycles(200);
    check_counters("corner corrections", 1, 0, 0, 0, -1);
    check(counters[0] == 8, $sformatf("corner corrections: CNT_CORRECTED %0d, expected 8", counters[0]));

    // one byte error in each word of each module's payload, one flit each
    clear_counters();
    for (int m = 0; m < 4; m++)
      for (int w = 0; w < 4; w++)
        arm_tx(FAULT_BYTES, m, 0, 0, 32 * w + 3 + 5 * m, 32 * w + 3 + 5 * m, 4 * m + w);
    wait_tx_fault_closed("single byte corrections");
    wait_cycles(100);
    check_counters("single byte corrections", 1, 0, 0, 0, -1);
    check(counters[0] == 16, $sformatf("single byte corrections: CNT_CORRECTED %0d, expected 16", counters[0]));
    events = 0;
    for (int i = 0; i < 6; i++) begin
      // straddles a byte boundary on both sides so that three bytes are hit
      lane = rng.below(16);
      start = 8 * (1 + rng.below(6)) - 1;
      arm_tx(FAULT_BURST, i % 4, 0, lane, start, 10 + rng.below(7));
      events++;
      wait_tx_fault_closed($sformatf("DR-10 burst %0d", i));
    end
    wait_cycles(200);
    check_counters("DR-10 detected", 1, events, 0, 0, -1);
    drain("DR-10");
    check(link_falls == 0, "link dropped during error injection");
  endtask

  task automatic test_skew();
    int skew [4];
    int retrains;
    int unsigned falls;
    bit zero_lane;
    bit [31:0] status;
    power_on();
    wait_cycles(200);
    clear_counters();
    retrains = 0;

    // DR-4: module skew across slot boundaries, groups at their limit
    for (int config_index = 0; config_index < 5; config_index++) begin
      case (config_index)
        0: skew = '{0, 2, 4, 6};
        1: skew = '{7, 5, 3, 1};
        2: skew = '{1, 6, 11, 13};
        3: skew = '{13, 0, 9, 4};
        default: skew = '{3, 3, 2, 2};
      endcase
      draw_channel(8 + config_index, 6 + config_index, skew, 3);
      note($sformatf("skew config %0d, spread %0d words", config_index, channel_spread()));
      retrain_channel($sformatf("skew config %0d", config_index));
      retrains++;
      wait_cycles(300);
    end
    // DR-4: one sram group of a module 13 words behind every other lane, which the 16 words over all 64 lanes
    // allow, so that this module's ready slot is the oldest and sets the read start
    for (int m = 0; m < 4; m++) begin
      draw_channel(8, 6, '{0, 0, 0, 0}, 3);
      for (int l = 0; l < 4; l++)
        pending_lane_skew[m][4 * (m % 3) + l] += 13;
      note($sformatf("group skew: lanes %0d to %0d of module %0d 13 words late, spread %0d words", 4 * (m % 3),
                     4 * (m % 3) + 3, m, channel_spread()));
      retrain_channel($sformatf("group skew module %0d", m));
      retrains++;
      wait_cycles(200);
    end
    drain("skew configurations");
    check_counters("DR-4 skew", 0, 0, -1, retrains, 0);

    // DR-4: one-slot slip towards the dut, then towards the far end
    clear_counters();
    p2d_module_skew[2] = p2d_module_skew[2] + 4;
    wait_link_down("slip towards the dut");
    wait_link_up("slip towards the dut");
    wait_cycles(300);
    d2p_offset[1] = 4;
    wait_link_down("slip towards the far end");
    wait_link_up("slip towards the far end");
    wait_cycles(300);
    drain("slips");
    check_counters("DR-4 slips", 0, -1, -1, 2, 0);
    falls = link_falls;

    // loss of lock after LOCK.loss_limit bad codewords in a row, 0 acting as 1
    clear_counters();
    reg_write(REG_LOCK, 32'h2);
    arm_tx(FAULT_UNCORRECTABLE, 1, 2);
    wait_cycles(300);
    check(link_falls == falls, "LOCK 2: one bad codeword dropped the link");
    arm_tx(FAULT_UNCORRECTABLE, 1, 0);
    arm_tx(FAULT_UNCORRECTABLE, 1, 3, 0, 0, 0, 1);
    wait_link_down("LOCK 2, two bad codewords in a row");
    wait_link_up("LOCK 2, two bad codewords in a row");
    wait_cycles(200);
    reg_write(REG_LOCK, 32'h0);
    arm_tx(FAULT_CRC, 3, 1);
    wait_link_down("LOCK 0, one bad codeword");
    wait_link_up("LOCK 0, one bad codeword");
    reg_write(REG_LOCK, 32'h4);
    wait_cycles(200);
    drain("loss limit");
    check_counters("loss limit", 0, -1, -1, 2, 0);
    falls = link_falls;

    // lanes 4 to 7 of module 0 spread over the full 3 words, so that DR-15 disables a lane in a group at its limit
    draw_channel(8, 6, '{0, 0, 0, 0}, 0);
    for (int l = 0; l < 16; l++)
      pending_lane_skew[0][l] = 1;
    pending_lane_skew[0][4] = 3;
    pending_lane_skew[0][5] = 2;
    pending_lane_skew[0][6] = 0;
    retrain_channel("group limit");
    wait_cycles(200);
    drain("group limit");

    // DR-15
    clear_counters();
    reg_write(REG_LANE_EN_LO, 32'hFFFF_FFDF);
    wait_link_down("lane disabled");
    wait_cycles(600);
    check(fab_link_up !== 1'b1, "DR-15: link up with a lane disabled");
    zero_lane = 1;
    for (int i = 0; i < 40; i++) begin
      @(posedge core_clk);
      if (phy_tx_data[0][16 * 5 +: 16] !== 16'h0)
        zero_lane = 0;
    end
    check(zero_lane, "DR-15: disabled lane 5 of module 0 does not send zeros");
    reg_read(REG_STATUS, status);
    check(status[1:0] == 0 && status[3] == 0 && status[7:4] == 4'hF && status[9] == 1,
          $sformatf("DR-15: STATUS %h with a lane disabled", status));
    reg_write(REG_LANE_EN_HI, 32'h7FFF_FFFF);
    reg_write(REG_LANE_EN_LO, 32'hFFFF_FFFF);
    wait_cycles(300);
    check(fab_link_up !== 1'b1, "DR-15: link up with a lane of module 3 disabled");
    reg_read(REG_STATUS, status);
    check(status[9] == 1, $sformatf("DR-15: STATUS %h with a lane of module 3 disabled", status));
    reg_write(REG_LANE_EN_HI, 32'hFFFF_FFFF);
    wait_link_up("lanes enabled again");
    wait_cycles(300);
    reg_read(REG_STATUS, status);
    check(status == 32'h1FF, $sformatf("DR-15: STATUS %h after the lanes came back", status));
    drain("DR-15");
    check_counters("DR-15", 1, 0, -1, 1, 0);
  endtask

  // the far end's second NAK names another number and is answered as fast as its first
  task automatic second_nak_check(input string what);
    longint first_trip, second_trip;
    check(partner.naks.size() == 2, $sformatf("%s: far end sent %0d NAKs, 2 expected", what, partner.naks.size()));
    if (partner.naks.size() != 2)
      return;
    check(!partner.naks[1].hold && partner.naks[1].n != partner.naks[0].n,
          $sformatf("%s: second NAK for %0d hold %0d after the first for %0d", what, partner.naks[1].n,
                    partner.naks[1].hold, partner.naks[0].n));
    check(partner.naks[0].have_slice && partner.naks[1].have_slice, $sformatf("%s: a NAK was not answered", what));
    first_trip = partner.naks[0].t_slice - partner.naks[0].sent_cycle;
    second_trip = partner.naks[1].t_slice - partner.naks[1].sent_cycle;
    note($sformatf("%s: NAKs for %0d and %0d answered after %0d and %0d cycles, %0d flits outstanding, %s", what,
                   partner.naks[0].n, partner.naks[1].n, first_trip, second_trip, partner.naks[1].outstanding,
                   partner.naks[1].fresh_before_replay ? "first replay had ended" : "during the first replay"));
    check(second_trip <= first_trip + 4, $sformatf("%s: second NAK answered after %0d cycles, the first after %0d",
                                                   what, second_trip, first_trip));
  endtask

  task automatic test_stall();
    real rx_interval;
    int unsigned falls, timer_rewinds, holds, hold_naks;
    longint refused_at;
    int waited;
    power_on();
    set_replay(150, 2);
    wait_cycles(200);

    // DR-11: minimum receive credit keeps full rate
    window_on = 1;
    wait_cycles(1200);
    window_on = 0;
    rx_interval = interval(window_rx_first, window_rx_last, window_rx_count);
    note($sformatf("minimum receive credit: %0d flits, interval %0.3f", window_rx_count, rx_interval));
    check(rx_interval <= 4.001 && window_rx_count > 250, "DR-11: receive below full rate at the minimum credit");

    // DR-11: long stall at fab_rx, the far end's timer must hold
    clear_counters();
    falls = link_falls;
    timer_rewinds = partner.link.timer_rewinds;
    holds = partner.rx_hold_headers;
    hold_naks = partner.rx_hold_naks;
    sink_stall = 1;
    wait_cycles(6 * 150);
    sink_stall = 0;
    wait_cycles(400);
    check(link_falls == falls, "DR-11: link dropped during a receive stall");
    check(partner.link.timer_rewinds == timer_rewinds, "DR-11: far end's replay timer ran during the hold");
    check(partner.rx_hold_headers > holds, "DR-11: no header with hold = 1 during the stall");
    check(partner.rx_hold_naks == hold_naks + 1,
          $sformatf("DR-11: %0d NAKs with hold = 1 after the stall", partner.rx_hold_naks - hold_naks));
    check_counters("DR-11 fab_rx stall", 1, 1, 0, 0, -1);
    drain("DR-11 fab_rx stall");

    // DR-11: stall at the far end, the dut's timer must hold
    clear_counters();
    partner.sink_stall = 1;
    wait_cycles(6 * 150);
    partner.sink_stall = 0;
    wait_cycles(400);
    check(link_falls == falls, "DR-11: link dropped while the far end held");
    check_counters("DR-11 far-end stall", 1, 0, 1, 0, -1);
    drain("DR-11 far-end stall");

    // DR-13
    clear_counters();
    for (int i = 0; i < 3; i++) begin
      arm_tx(FAULT_UNCORRECTABLE, i, 3 - i);
      arm_rx(FAULT_UNCORRECTABLE, 3 - i, i);
      wait_tx_fault_closed($sformatf("DR-13 pair %0d", i));
      wait_rx_fault_closed($sformatf("DR-13 pair %0d", i));
    end
    wait_cycles(100);
    check_counters("DR-13", 1, 3, 3, 0, -1);
    drain("DR-13");

    // a NAK for the next replayed copy, once the far end is open again
    clear_counters();
    partner.naks.delete();
    arm_rx(FAULT_UNCORRECTABLE, 0, 1);
    wait_rx_fault_closed("second NAK, first fault");
    arm_rx(FAULT_UNCORRECTABLE, 2, 2, 1);
    wait_rx_fault_closed("second NAK, second fault");
    check(partner.rx_fault_replayed, "second NAK: the fault did not hit a replayed copy");
    second_nak_check("second NAK");
    wait_cycles(100);
    check_counters("second NAK", 1, 0, 2, 0, -1);

    // the same during a replay of a full window, which outlasts the round trip
    clear_counters();
    partner.naks.delete();
    partner.sink_stall = 1;
    wait_cycles(400);
    partner.sink_stall = 0;
    waited = 0;
    while (waited < 1000 && !(partner.naks.size() != 0 && partner.link.gap == GAP_OPEN
                              && seq_ahead(partner.link.expected, partner.naks[0].n))) begin
      @(posedge core_clk);
      waited++;
    end
    check(partner.naks.size() == 1 && partner.naks[0].hold,
          $sformatf("NAK in a long replay: far end sent %0d NAKs after its stall, one with hold = 1 expected",
                    partner.naks.size()));
    arm_rx(FAULT_UNCORRECTABLE, 1, 3, 1);
    wait_rx_fault_closed("NAK in a long replay");
    second_nak_check("NAK in a long replay");
    if (partner.naks.size() == 2)
      check(partner.naks[1].have_slice && !partner.naks[1].fresh_before_replay,
            "NAK in a long replay: the replay had ended before the bridge rewound");
    wait_cycles(100);
    check_counters("NAK in a long replay", 1, 0, 2, 0, -1);

    // a repeated NAK for the start of the running replay is ignored
    clear_counters();
    partner.naks.delete();
    partner.nak_twice = 1;
    arm_rx(FAULT_UNCORRECTABLE, 3, 0);
    wait_rx_fault_closed("repeated NAK");
    check(!partner.nak_twice, "repeated NAK was never sent");
    check(partner.naks.size() == 2 && partner.naks[1].n == partner.naks[0].n && !partner.naks[1].hold,
          $sformatf("repeated NAK: far end sent %0d NAKs", partner.naks.size()));
    if (partner.naks.size() != 0)
      check(partner.naks[0].outstanding >= 2, $sformatf("repeated NAK: replay of %0d flits ends before the repeat",
                                                         partner.naks[0].outstanding));
    wait_cycles(100);
    check_counters("repeated NAK", 1, 0, 1, 0, -1);
    drain("NAK during replay");

    // replay limit: the far end refuses until the dut retrains
    clear_counters();
    partner.refuse = 1;
    refused_at = cycle;
    wait_link_down("replay limit", 2000);
    check(cycle - refused_at >= 2 * 150 && cycle - refused_at <= 3 * (150 + 300),
          $sformatf("replay limit: retrained %0d cycles after the refusals began, timer 150 and limit 2",
                    cycle - refused_at));
    wait_link_up("replay limit");
    check(!partner.refuse, "far end never saw the retraining");
    wait_cycles(300);
    drain("replay limit");
    // the far end's NAK and one timer rewind are the two counted rewinds that the limit allows, and the resume
    // after the training that the third causes is the last
    check_counters("replay limit", 1, 0, 3, 1, 0);

    // the reset value of REPLAY.limit: the ninth counted rewind without progress retrains, so the far end's NAK is
    // followed by exactly seven timer rewinds, whatever each of them leaves in the rewind count
    set_replay(150, 8);
    clear_counters();
    partner.refuse = 1;
    refused_at = cycle;
    wait_link_down("replay limit 8", 8000);
    note($sformatf("replay limit 8: retrained %0d cycles after the refusals began", cycle - refused_at));
    wait_link_up("replay limit 8");
    check(!partner.refuse, "replay limit 8: far end never saw the retraining");
    wait_cycles(300);
    drain("replay limit 8");
    check_counters("replay limit 8", 1, 0, 9, 1, 0);
  endtask

  // a clear of CNT_CORRECTED swept across the cycle in which a flit's two corrected codewords count
  int unsigned race_parity [2] = '{0, 0};
  longint race_last_high = -1000;
  longint race_first_low = 1000;

  task automatic clear_race(input string what);
    longint delay, probe_at, target, offset, last_high, first_low;
    bit [31:0] value;
    int waited;
    bit bad_value;
    bit in_time;
    arm_tx(FAULT_LANE_WORD, 1, 0, 3);
    wait_tx_fault_closed({what, ": clear race calibration"});
    check(rx_last_id == partner.tx_fault_id, $sformatf("%s: clear race calibration flit missed", what));
    delay = rx_last_at - partner.tx_fault_cycle;
    last_high = -1000;
    first_low = 1000;
    bad_value = 0;
    in_time = 1;
    for (int step = 0; step < 20; step++) begin
      // three corrected codewords twelve flits ahead of the probe, so that a clear that is lost shows
      reg_write(REG_CNT_CORRECTED, 32'h0);
      arm_tx(FAULT_LANE_WORD, 0, 0, 3);
      arm_tx(FAULT_LANE_WORD, 1, 1, 7);
      arm_tx(FAULT_LANE_WORD, 2, 2, 11);
      arm_tx(FAULT_LANE_WORD, 0, 3, 5, 0, 0, 12);
      arm_tx(FAULT_LANE_WORD, 3, 1, 9, 0, 0, 12);
      waited = 0;
      while (partner.tx_faults.size() != 0 && waited < 500) begin
        @(posedge core_clk);
        waited++;
      end
      probe_at = partner.tx_fault_cycle + delay;
      watch_id = partner.tx_fault_id;
      target = probe_at - 14 + step;
      if (cycle >= target)
        in_time = 0;
      while (cycle < target)
        @(posedge core_clk);
      reg_write(REG_CNT_CORRECTED, 32'h0);
      offset = write_taken_at - probe_at;
      wait_tx_fault_closed({what, ": clear race"});
      check(watch_at == probe_at, $sformatf("%s: clear race probe at fab_rx %0d cycles off the calibration", what,
                                            watch_at - probe_at));
      wait_cycles(20);
      reg_read(REG_CNT_CORRECTED, value);
      note($sformatf("%s: clear %0d cycles from the probe's fab_rx_first leaves CNT_CORRECTED %0d", what, offset,
                     value));
      race_parity[offset & 1]++;
      if (value == 2) begin
        if (offset > last_high)
          last_high = offset;
      end else if (value == 0) begin
        if (offset < first_low)
          first_low = offset;
      end else begin
        bad_value = 1;
      end
    end
    check(in_time, $sformatf("%s: clear race could not place every clear", what));
    check(!bad_value, $sformatf("%s: a clear next to an increment of 2 left a value other than 0 or 2", what));
    check(last_high < first_low && last_high > -1000 && first_low < 1000,
          $sformatf("%s: clear race not a single step, last 2 at %0d, first 0 at %0d", what, last_high, first_low));
    if (last_high > race_last_high)
      race_last_high = last_high;
    if (first_low < race_first_low)
      race_first_low = first_low;
    reg_write(REG_CNT_CORRECTED, 32'h0);
    base_corrected = partner.predicted_corrected;
  endtask

  task automatic test_axi();
    bit [31:0] data;
    bit [1:0] bresp, rresp;
    bit dropped;
    bit [31:0] saved [7];
    int unsigned falls;
    power_on();
    check_reset_values("power-on");
    wait_cycles(100);

    // register map rules
    reg_write(REG_REPLAY, 32'h1122_3344, 4'b1001);
    reg_expect(REG_REPLAY, 32'h1100_0044, "REPLAY after a write with strobes 1001");
    reg_write(REG_REPLAY, 32'h0200_0008);
    reg_expect(REG_REPLAY, 32'h0200_0008, "REPLAY restored");
    reg_write(REG_LOCK, 32'h0000_0006, 4'b0001);
    reg_expect(REG_LOCK, 32'h0000_0006, "LOCK");
    reg_write(REG_LOCK, 32'h0000_0004);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    check_status_up("write to STATUS", 1);
    falls = link_falls;
    reg_write(REG_LANE_EN_LO, 32'hFFFF_FFFF);
    reg_write(REG_LANE_EN_HI, 32'hFFFF_FFFF, 4'b0110);
    wait_cycles(100);
    check(link_falls == falls, "LANE_EN written with every lane enabled retrained the link");
    reg_read(12'h018, data, RESP_SLVERR);
    check(data == 0, "read outside the map returns nonzero data");
    reg_read(12'h03C, data, RESP_SLVERR);
    reg_read(12'hFFC, data, RESP_SLVERR);
    check(data == 0, "read outside the map returns nonzero data");
    reg_write(12'h01C, 32'h1, 4'hF, RESP_SLVERR);
    reg_read(12'h006, data, RESP_SLVERR);
    check(data == 0, "misaligned read returns nonzero data");
    reg_write(12'h011, 32'h1, 4'hF, RESP_SLVERR);
    reg_expect(REG_LOCK, 32'h0000_0004, "LOCK after a misaligned write");

    // a write and a read offered together
    axi_access(1, 1, REG_LOCK, 32'h0000_0009, 4'hF, REG_LOCK, bresp, rresp, data, dropped);
    check(bresp == RESP_OKAY && rresp == RESP_OKAY && data == 32'h9,
          $sformatf("write and read together: %0d %0d %h", bresp, rresp, data));
    reg_write(REG_LOCK, 32'h0000_0004);

    // counters clear on write
    arm_tx(FAULT_LANE_WORD, 0, 1, 3);
    wait_cycles(200);
    reg_expect(REG_CNT_CORRECTED, 32'h1, "CNT_CORRECTED after one correctable word");
    reg_write(REG_CNT_CORRECTED, 32'h0);
    reg_expect(REG_CNT_CORRECTED, 32'h0, "CNT_CORRECTED after a clear");
    base_corrected = partner.predicted_corrected;

    // retrain from software
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_CTRL, 32'h0, "CTRL.retrain reads 0");
    wait_link_down("CTRL.retrain");
    wait_link_up("CTRL.retrain");
    reg_expect(REG_CNT_RETRAIN, 32'h1, "CNT_RETRAIN after CTRL.retrain");
    check_status_up("after CTRL.retrain", 0);

    // DR-7: settings and counters survive an axi reset in mid-traffic
    set_replay(384, 6);
    expected_lock = 32'h5;
    reg_write(REG_LOCK, expected_lock);
    for (int i = 0; i < 7; i++)
      reg_read(REG_CNT_CORRECTED + 12'(4 * i), saved[i]);
    falls = link_falls;
    axi_ready_percent = 50;
    start_axi_traffic();
    for (int offset = 0; offset < 2; offset++)
      axi_reset_pulse("DR-7", 37 + offset, 1'(offset));
    stop_axi_traffic();
    axi_ready_percent = 100;
    reg_expect(REG_REPLAY, expected_replay, "DR-7: REPLAY after the axi reset");
    reg_expect(REG_LOCK, expected_lock, "DR-7: LOCK after the axi reset");
    reg_expect(REG_LANE_EN_LO, 32'hFFFF_FFFF, "DR-7: LANE_EN_LO after the axi reset");
    for (int i = 0; i < 7; i++)
      reg_expect(REG_CNT_CORRECTED + 12'(4 * i), saved[i], "DR-7: counter after the axi reset");
    check(link_falls == falls, "DR-7: link dropped at an axi reset");

    // DR-5: core reset alone with accesses in flight
    for (int offset = 0; offset < 2; offset++) begin
      start_axi_traffic();
      wait_cycles(50);
      core_reset_pulse(0, 1'(offset));
      wait_cycles(100);
      stop_axi_traffic();
      partner.link.replay_timer = 512;
      partner.link.replay_limit = 8;
      wait_link_up($sformatf("DR-5 core reset %0d", offset));
      check_reset_values($sformatf("DR-5 core reset %0d", offset));
      check_status_up($sformatf("DR-5 core reset %0d", offset), 0);
      clear_race($sformatf("DR-5 core reset %0d", offset));
    end
    check(race_parity[0] != 0 && race_parity[1] != 0,
          $sformatf("counter clears fell on %0d even and %0d odd cycles from the increment, both are needed",
                    race_parity[0], race_parity[1]));
    check(race_last_high < race_first_low,
          $sformatf("clear race differs between the two core resets, last 2 at %0d, first 0 at %0d", race_last_high,
                    race_first_low));
    note($sformatf("clear race: increment kept by a clear up to %0d cycles from fab_rx_first, lost from %0d on",
                   race_last_high, race_first_low));
    note($sformatf("%0d background accesses completed", axi_traffic_done));
    drain("axi");
    clear_counters();
    check_counters("axi end", 1, 0, 0, 0, 0);
  endtask

  task automatic test_resets();
    int unsigned falls;
    int unsigned losses;
    bit [31:0] retrains;
    release_checks = 1;
    power_on();
    wait_cycles(200);
    start_axi_traffic();

    // core reset alone at either axi phase, one fab_rx credit at the 8th edge, and a first one at the 7th edge that
    // must be dropped
    for (int offset = 0; offset < 2; offset++) begin
      losses = partner.state_losses;
      wait_cycles(29 + 7 * offset);
      early_credit = (offset == 0);
      core_reset_pulse(0, 1'(offset), 1);
      wait_link_up($sformatf("core reset %0d", offset));
      wait_cycles(300);
      check(!sink_first_only, $sformatf("core reset %0d: no flit delivered on the credit at the 8th edge", offset));
      check(partner.state_losses == losses + 1, "core reset: far end did not restart its sequence numbers");
      check(core_release_at - core_reset_at == 16, $sformatf("core reset lasted %0d cycles, 16 intended",
                                                          core_release_at - core_reset_at));
    end

    // axi reset alone
    falls = link_falls;
    for (int offset = 0; offset < 2; offset++) begin
      axi_reset_pulse("axi reset", 41 + offset, 1'(offset));
      wait_cycles(100);
    end
    check(link_falls == falls, "axi reset dropped the link");

    // each receive reset alone, released at each offset within the far end's slot
    stop_axi_traffic();
    for (int m = 0; m < 4; m++) begin
      reg_read(REG_CNT_RETRAIN, retrains);
      losses = partner.state_losses;
      while (partner.tx_phase != m)
        @(posedge core_clk);
      @(negedge rx_clk[m]);
      rx_rst_n_next[m] = 0;
      repeat (16)
        @(negedge rx_clk[m]);
      rx_rst_n_next[m] = 1;
      wait_link_down($sformatf("receive reset %0d", m));
      wait_link_up($sformatf("receive reset %0d", m));
      wait_cycles(200);
      reg_expect(REG_CNT_RETRAIN, retrains + 1, $sformatf("receive reset %0d: CNT_RETRAIN", m));
      check(partner.state_losses == losses, "receive reset lost the replay state");
    end
    start_axi_traffic();

    // all resets together
    wait_cycles(33);
    core_reset_pulse(1, 0);
    wait_link_up("all resets");
    wait_cycles(300);
    stop_axi_traffic();
    note($sformatf("%0d background accesses completed, %0d flits lost to core resets", axi_traffic_done,
                   partner.flits_lost));
    drain("resets");
    check_reset_values("after all resets");
    check_counters("after all resets", 1, 0, -1, 0, 0);
  endtask

  task automatic test_loopback();
    int skew [4];
    loopback = 1;
    skew = '{2, 0, 5, 1};
    draw_channel(5, 0, skew, 3);
    apply_channel();
    power_on();
    wait_cycles(300);
    clear_counters();
    loop_fault_cycle = cycle + 50;
    wait_cycles(400);
    drain("loopback");
    check_counters("loopback", 0, 1, 1, 0, -1);
    check(counters[1] + counters[2] >= 1, "loopback: the spoilt codeword was not counted");
    check(link_falls == 0, "loopback link dropped");
  endtask

  // random mix of faults, stalls, rates and credit timing
  task automatic test_random();
    driver_junk = rng.chance(50);
    credit_delay = 1 + rng.below(6);
    sink_capacity = 2 + rng.below(3);
    sink_delay = 1 + rng.below(4);
    note($sformatf("credit delay %0d, receive credit %0d returned after %0d cycles", credit_delay, sink_capacity,
                   sink_delay));
    power_on();
    clear_counters();
    for (int i = 0; i < 60; i++) begin
      case (rng.below(10))
        0: arm_tx(FAULT_UNCORRECTABLE, rng.below(4), rng.below(4));
        1: arm_tx(FAULT_CRC, rng.below(4), rng.below(4));
        2: arm_tx(FAULT_LANE_WORD, rng.below(4), rng.below(4), rng.below(16));
        3: arm_tx(FAULT_BURST, rng.below(4), 0, rng.below(16), rng.below(55), 1 + rng.below(9));
        4: arm_rx(FAULT_UNCORRECTABLE, rng.below(4), rng.below(4));
        5: sink_stall = !sink_stall;
        6: partner.sink_stall = !partner.sink_stall;
        7: driver_percent = 30 + rng.below(71);
        8: partner.source_percent = 30 + rng.below(71);
        default: arm_tx(FAULT_BYTES, rng.below(4), 0, 0, rng.below(128), rng.below(128));
      endcase
      wait_cycles(20 + rng.below(200));
    end
    sink_stall = 0;
    partner.sink_stall = 0;
    driver_percent = 100;
    partner.source_percent = 100;
    wait_cycles(300);
    drain("random");
    check_counters("random", 1, -1, -1, 0, -1);
    check(link_falls == 0, "random: link dropped");
  endtask

  // the far end's NAK round trip, which an acknowledgement in the same header takes as well
  task automatic measure_ack_delay(input string what);
    partner.naks.delete();
    arm_rx(FAULT_UNCORRECTABLE, 2, 1);
    wait_rx_fault_closed(what);
    check(partner.naks.size() == 1 && partner.naks[0].have_slice,
          $sformatf("%s: far end sent %0d NAKs, one answered NAK expected", what, partner.naks.size()));
    if (partner.naks.size() == 0 || !partner.naks[0].have_slice)
      return;
    // one slot of margin, because the read start of a later training can present headers up to three cycles later
    partner.ack_delay = partner.naks[0].t_slice - partner.naks[0].sent_cycle + 4;
    partner.ack_check = 1;
    note($sformatf("%s: NAK answered after %0d cycles, acknowledgements checked from %0d cycles", what,
                   partner.naks[0].t_slice - partner.naks[0].sent_cycle, partner.ack_delay));
  endtask

  // the far end's headers are lost for a few slots, the dut's timer rewinds to its stale A, and the next
  // header acknowledges flits beyond the replay pointer
  task automatic ack_past_replay(input string what);
    bit [31:0] rewinds_before, rewinds_after;
    int unsigned passed;
    passed = partner.acks_passed;
    expected_replay = {16'd20, 8'd0, 8'd16};
    reg_write(REG_REPLAY, expected_replay);
    for (int lost = 6; lost <= 10; lost += 2) begin
      reg_read(REG_CNT_REWIND, rewinds_before);
      for (int i = 0; i < lost; i++)
        arm_tx(FAULT_CRC, i % 4, i % 4, 0, 0, 0, i);
      wait_cycles(400);
      check(partner.tx_faults.size() == 0, $sformatf("%s: %0d lost headers never sent", what, lost));
      reg_read(REG_CNT_REWIND, rewinds_after);
      check(rewinds_after > rewinds_before,
            $sformatf("%s: no rewind after %0d lost headers with REPLAY.timer 20", what, lost));
      note($sformatf("%s: %0d lost headers, %0d rewinds", what, lost, rewinds_after - rewinds_before));
    end
    expected_replay = 32'h0200_0008;
    reg_write(REG_REPLAY, expected_replay);
    wait_cycles(200);
    check(partner.acks_passed > passed, $sformatf("%s: no data flit checked against the acknowledgements", what));
    drain(what);
  endtask

  // every disabled lane of every module sends zeros while its neighbours train
  task automatic disabled_lanes(input string what);
    bit [15:0] enable;
    bit zero;
    bit [63:0] marker_seen;
    bit [31:0] status;
    for (int pattern = 0; pattern < 2; pattern++) begin
      enable = pattern == 0 ? 16'h5555 : 16'hAAAA;
      reg_write(REG_LANE_EN_LO, {enable, enable});
      reg_write(REG_LANE_EN_HI, {enable, enable});
      wait_cycles(60);
      zero = 1;
      marker_seen = 0;
      for (int i = 0; i < 40; i++) begin
        @(posedge core_clk);
        for (int m = 0; m < 4; m++)
          for (int l = 0; l < 16; l++) begin
            if (!enable[l] && phy_tx_data[m][16 * l +: 16] !== 16'h0)
              zero = 0;
            if (enable[l] && phy_tx_data[m][16 * l +: 16] === MARKER)
              marker_seen[16 * m + l] = 1;
          end
      end
      for (int m = 0; m < 4; m++)
        for (int l = 0; l < 16; l++)
          if (enable[l] && !marker_seen[16 * m + l])
            check(0, $sformatf("%s: enabled lane %0d of module %0d sent no marker", what, l, m));
      check(zero, $sformatf("%s: a disabled lane sent a nonzero word with LANE_EN %h in every module", what,
                            enable));
      reg_read(REG_STATUS, status);
      check(status[3] == 0 && status[9] == 1, $sformatf("%s: STATUS %h with half the lanes disabled", what, status));
    end
    reg_write(REG_LANE_EN_LO, 32'hFFFF_FFFF);
    reg_write(REG_LANE_EN_HI, 32'hFFFF_FFFF);
    wait_link_up(what);
    wait_cycles(100);
    drain(what);
  endtask

  // a core reset swept across the cycle in which a flit's corrected and uncorrectable codewords count
  task automatic reset_race(input string what);
    bit [11:0] counter_regs [5] = '{REG_CNT_CORRECTED, REG_CNT_UNCORRECTABLE, REG_CNT_CRC, REG_CNT_NAK,
                                    REG_CNT_RETRAIN};
    longint delay;
    bit [31:0] value;
    int waited;
    for (int offset = -8; offset <= 1; offset++) begin
      // calibrated again after every training, because the read start moves the decode by up to three cycles
      arm_tx(FAULT_LANE_WORD, 0, 0, 3);
      wait_tx_fault_closed($sformatf("%s, offset %0d: calibration", what, offset));
      check(rx_last_id == partner.tx_fault_id, $sformatf("%s, offset %0d: calibration flit missed", what, offset));
      delay = rx_last_at - partner.tx_fault_cycle;

      driver_enable = 0;
      arm_tx(FAULT_LANE_WORD, 0, 1, 4);
      arm_tx(FAULT_UNCORRECTABLE, 1, 2);
      waited = 0;
      while (partner.tx_faults.size() != 0 && waited < 500) begin
        @(posedge core_clk);
        waited++;
      end
      core_reset_cycle = partner.tx_fault_cycle + delay + offset;
      check(core_reset_cycle > cycle + 8, $sformatf("%s: reset at offset %0d could not be placed", what, offset));
      waited = 0;
      while (core_reset_cycle != -1 && waited < 500) begin
        @(posedge core_clk);
        waited++;
      end
      check(core_reset_cycle == -1, $sformatf("%s: reset at offset %0d not granted", what, offset));
      core_reset_cycle = -1;
      while (reset_release != 0)
        @(posedge core_clk);
      driver_enable = 1;
      wait_link_up($sformatf("%s, offset %0d", what, offset));

      foreach (counter_regs[i]) begin
        reg_read(counter_regs[i], value);
        check(value == 0, $sformatf("%s: counter at %h reads %0d after a core reset at offset %0d", what,
                                    counter_regs[i], value, offset));
      end
      base_corrected = partner.predicted_corrected;
      base_uncorrectable = partner.predicted_uncorrectable;
      base_crc = partner.predicted_crc;
      base_naks = partner.rx_naks;
    end
    wait_cycles(100);
    drain(what);
  endtask

  // every new flit carries a correctable pair in each codeword, so that each byte column is
  // corrected as the lower and as the higher byte of a pair
  task automatic correction_sweep(input string what);
    int events;
    clear_counters();
    events = 0;
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < 128; p++)
        for (int m = 0; m < 4; m++) begin
          arm_tx(FAULT_BYTES, m, 0, 0, p, (p + (round == 0 ? 1 + 32 * m : 16 + 32 * m)) % 128, 128 * round + p);
          events++;
        end
    wait_tx_fault_closed(what, 6000);
    wait_cycles(200);
    check_counters(what, 1, 0, 0, 0, -1);
    check(counters[0] == events, $sformatf("%s: CNT_CORRECTED %0d, expected %0d", what, counters[0], events));
    drain(what);
  endtask

  task automatic test_corners();
    power_on();
    wait_cycles(200);
    clear_counters();
    measure_ack_delay("acknowledgement delay");
    ack_past_replay("acknowledgement past the replay pointer");
    disabled_lanes("disabled lanes");
    reset_race("counters at a core reset");
    check_counters("corners", 1, -1, -1, -1, -1);
    correction_sweep("two-byte sweep");
    note($sformatf("%0d data flits checked against the acknowledgements", partner.acks_passed));
  endtask

  `include "lulua_tb_directed.svh"
  `include "lulua_tb_training.svh"

  int unsigned watchdog_cycles = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    init_tables();
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < HISTORY; i++) begin
        d2p_hist[m][i] = 0;
        p2d_hist[m][i] = 0;
      end
      for (int l = 0; l < 16; l++) begin
        p2d_lane_skew[m][l] = 0;
        pending_lane_skew[m][l] = 0;
      end
    end
    rng = new({32'(seed), 32'h7462_6368});
    partner = new({32'(seed), 32'h7061_7274}, TAG_PARTNER);
    for (int m = 0; m < 4; m++)
      rx_phase[m] = period_ns * real'(20 + rng.below(960)) / 1000.0;
    draw_channel(8, 6, '{0, 1, 2, 3}, 3);
    apply_channel();
    $display("test %s seed %0d period %0.3f ns, receive clock phases %0.3f %0.3f %0.3f %0.3f ns", test_name, seed,
             period_ns, rx_phase[0], rx_phase[1], rx_phase[2], rx_phase[3]);

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(rx_phase[0]);
        forever #(period_ns / 2.0) rx_clk[0] = ~rx_clk[0] | rx_clock_held[0];
      end
      begin
        #(rx_phase[1]);
        forever #(period_ns / 2.0) rx_clk[1] = ~rx_clk[1] | rx_clock_held[1];
      end
      begin
        #(rx_phase[2]);
        forever #(period_ns / 2.0) rx_clk[2] = ~rx_clk[2] | rx_clock_held[2];
      end
      begin
        #(rx_phase[3]);
        forever #(period_ns / 2.0) rx_clk[3] = ~rx_clk[3] | rx_clock_held[3];
      end
    join_none

    watchdog_cycles = test_name == "workload" ? 20000 : 40000;
    fork
      begin
        wait (cycle >= watchdog_cycles);
        check(0, $sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "nak": test_nak();
      "errors": test_errors();
      "skew": begin
        test_skew();
        test_training();
      end
      "stall": test_stall();
      "axi": test_axi();
      "resets": begin
        test_resets();
        test_mode_capture("test mode");
      end
      "loopback": test_loopback();
      "random": test_random();
      "corners": test_corners();
      default: check(0, {"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
