module lulua_d2d (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  output logic         axi_clk_phase,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         fab_tx_valid,
  input  logic         fab_tx_first,
  input  logic [959:0] fab_tx_data,
  output logic         fab_tx_credit,

  output logic         fab_rx_valid,
  output logic         fab_rx_first,
  output logic [959:0] fab_rx_data,
  input  logic         fab_rx_credit,
  output logic         fab_link_up,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic [255:0] phy0_tx_data,
  input  logic [255:0] phy0_rx_data,
  input  logic         phy0_rx_clk,
  input  logic         phy0_rx_rst_n,
  output logic [255:0] phy1_tx_data,
  input  logic [255:0] phy1_rx_data,
  input  logic         phy1_rx_clk,
  input  logic         phy1_rx_rst_n,
  output logic [255:0] phy2_tx_data,
  input  logic [255:0] phy2_rx_data,
  input  logic         phy2_rx_clk,
  input  logic         phy2_rx_rst_n,
  output logic [255:0] phy3_tx_data,
  input  logic [255:0] phy3_rx_data,
  input  logic         phy3_rx_clk,
  input  logic         phy3_rx_rst_n
);

  logic         axi_clk;
  logic         core_rst_sync_n;
  logic         axi_rst_sync_n;

  logic [63:0]  cfg_lane_en;
  logic [7:0]   cfg_replay_limit;
  logic [15:0]  cfg_replay_timer;
  logic [3:0]   cfg_loss_limit;
  logic         ctrl_retrain;
  logic         hold_counters_next;
  logic         hold_counters;

  logic [1:0]   phase;
  logic         choose;
  logic         send_train;
  logic [2:0]   train_flags;
  logic         replay_pending;
  logic         window_room;
  logic         flit_ready;
  logic         take_replay;
  logic         take_new;
  logic [7:0]   flit_seq;
  logic [959:0] new_beat;
  logic [959:0] sent_beat;

  logic [7:0]   ack_seq;
  logic         hold;
  logic         nak_pending;
  logic         nak_sent;
  logic         header_valid;
  logic [7:0]   header_ack_early;
  logic         header_nak;
  logic         header_hold;

  logic         state_loss;
  logic         resume;
  logic         replay_limit;
  logic         rewind_event;
  logic         retrain_event;
  logic         state_loss_event;
  logic [1:0]   link_state;
  logic         rx_data_phase;
  logic         partner_locked;
  logic         partner_lost;
  logic         lanes_disabled;
  logic [2:0]   count_corrected;
  logic [2:0]   count_uncorrectable;
  logic [2:0]   count_crc;
  logic [3:0]   count_bytes;

  logic [959:0] lk_tx_data;
  logic [3:0]   lk_tx_valid;
  logic [3:0]   lk_tx_first;
  logic [3:0]   lk_tx_train;
  logic [31:0]  lk_tx_slot;
  logic [11:0]  lk_tx_flags;
  logic [3:0]   lk_tx_search;
  logic [3:0]   lk_tx_rd_start;
  logic [31:0]  lk_tx_rd_slot;
  logic [959:0] lk_rx_data;
  logic [3:0]   lk_rx_valid;
  logic [3:0]   lk_rx_first;
  logic [15:0]  lk_rx_status;
  logic [3:0]   lk_rx_train;
  logic [31:0]  lk_rx_peer_slot;
  logic [11:0]  lk_rx_peer_flags;
  logic [3:0]   lk_rx_lock;
  logic [3:0]   lk_rx_ready;
  logic [31:0]  lk_rx_ready_slot;

  // clocks and resets
  d2d_clkrst u_clkrst (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .axi_clk(axi_clk),
    .axi_clk_phase(axi_clk_phase),
    .core_rst_sync_n(core_rst_sync_n),
    .axi_rst_sync_n(axi_rst_sync_n)
  );

  // counter hold of the register block
  always_ff @(posedge core_clk) begin
    hold_counters <= hold_counters_next;
  end

  d2d_csr u_csr (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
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
    .hold_counters(hold_counters),
    .hold_counters_next(hold_counters_next),
    .status({partner_lost, lanes_disabled, partner_locked, lk_rx_lock, fab_link_up, rx_data_phase, link_state}),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable),
    .count_crc(count_crc),
    .count_nak(nak_sent),
    .count_rewind(rewind_event),
    .count_retrain(retrain_event),
    .count_state_loss(state_loss_event),
    .count_bytes(count_bytes)
  );

  // link training
  d2d_train u_train (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .phase(phase),
    .choose(choose),
    .rx_lock(lk_rx_lock),
    .rx_ready(lk_rx_ready),
    .rx_ready_slot(lk_rx_ready_slot),
    .rx_first(lk_rx_first),
    .rx_train(lk_rx_train),
    .rx_status(lk_rx_status),
    .rx_peer_flags(lk_rx_peer_flags[2:0]),
    .tx_search(lk_tx_search),
    .tx_rd_start(lk_tx_rd_start),
    .tx_rd_slot(lk_tx_rd_slot),
    .lane_en(cfg_lane_en),
    .settle_cycles(cfg_replay_timer),
    .retrain_request(ctrl_retrain),
    .replay_limit(replay_limit),
    .send_train(send_train),
    .train_flags(train_flags),
    .state_loss(state_loss),
    .resume(resume),
    .link_state(link_state),
    .rx_data_phase(rx_data_phase),
    .link_up(fab_link_up),
    .partner_locked(partner_locked),
    .partner_lost(partner_lost),
    .lanes_disabled(lanes_disabled),
    .retrain_event(retrain_event),
    .state_loss_event(state_loss_event)
  );

  // transmit
  d2d_fab_tx u_fab_tx (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_first(fab_tx_first),
    .fab_tx_data(fab_tx_data),
    .fab_tx_credit(fab_tx_credit),
    .phase(phase),
    .take(take_new),
    .flit_ready(flit_ready),
    .beat_data(new_beat)
  );

  d2d_replay u_replay (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .phase(phase),
    .choose(choose),
    .data_phase(!send_train),
    .take_replay(take_replay),
    .take_new(take_new),
    .replay_pending(replay_pending),
    .window_room(window_room),
    .flit_seq(flit_seq),
    .header_ack_early(header_ack_early),
    .header_valid(header_valid),
    .header_nak(header_nak),
    .header_hold(header_hold),
    .timer_limit(cfg_replay_timer),
    .rewind_limit(cfg_replay_limit),
    .state_loss(state_loss),
    .resume(resume),
    .replay_limit(replay_limit),
    .rewind_event(rewind_event),
    .new_beat(new_beat),
    .sent_beat(sent_beat)
  );

  d2d_link_tx u_link_tx (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .phase(phase),
    .choose(choose),
    .send_train(send_train),
    .train_flags(train_flags),
    .replay_pending(replay_pending),
    .window_room(window_room),
    .flit_ready(flit_ready),
    .take_replay(take_replay),
    .take_new(take_new),
    .flit_seq(flit_seq),
    .ack_seq(ack_seq),
    .hold(hold),
    .nak_pending(nak_pending),
    .nak_sent(nak_sent),
    .beat_data(sent_beat),
    .lk_tx_data(lk_tx_data),
    .lk_tx_valid(lk_tx_valid),
    .lk_tx_first(lk_tx_first),
    .lk_tx_train(lk_tx_train),
    .lk_tx_slot(lk_tx_slot),
    .lk_tx_flags(lk_tx_flags)
  );

  // receive
  d2d_link_rx u_link_rx (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .lk_rx_data(lk_rx_data),
    .lk_rx_valid(lk_rx_valid),
    .lk_rx_first(lk_rx_first),
    .lk_rx_status(lk_rx_status),
    .lk_rx_train(lk_rx_train),
    .rx_data_phase(rx_data_phase),
    .restart(retrain_event || resume),
    .state_loss(state_loss),
    .nak_sent(nak_sent),
    .ack_seq(ack_seq),
    .hold(hold),
    .nak_pending(nak_pending),
    .header_ack_early(header_ack_early),
    .header_valid(header_valid),
    .header_nak(header_nak),
    .header_hold(header_hold),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_first(fab_rx_first),
    .fab_rx_data(fab_rx_data),
    .fab_rx_credit(fab_rx_credit),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable),
    .count_crc(count_crc),
    .count_bytes(count_bytes)
  );

  // partitions
  lulua_fec u_fec0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .rx_clk(phy0_rx_clk),
    .rx_rst_n(phy0_rx_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .phy_tx_data(phy0_tx_data),
    .phy_rx_data(phy0_rx_data),
    .lk_tx_data(lk_tx_data[239:0]),
    .lk_tx_valid(lk_tx_valid[0]),
    .lk_tx_first(lk_tx_first[0]),
    .lk_tx_train(lk_tx_train[0]),
    .lk_tx_slot(lk_tx_slot[7:0]),
    .lk_tx_flags(lk_tx_flags[2:0]),
    .lk_tx_search(lk_tx_search[0]),
    .lk_tx_rd_start(lk_tx_rd_start[0]),
    .lk_tx_rd_slot(lk_tx_rd_slot[7:0]),
    .lk_rx_data(lk_rx_data[239:0]),
    .lk_rx_valid(lk_rx_valid[0]),
    .lk_rx_first(lk_rx_first[0]),
    .lk_rx_status(lk_rx_status[3:0]),
    .lk_rx_train(lk_rx_train[0]),
    .lk_rx_peer_slot(lk_rx_peer_slot[7:0]),
    .lk_rx_peer_flags(lk_rx_peer_flags[2:0]),
    .lk_rx_lock(lk_rx_lock[0]),
    .lk_rx_ready(lk_rx_ready[0]),
    .lk_rx_ready_slot(lk_rx_ready_slot[7:0]),
    .cfg_lane_en(cfg_lane_en[15:0]),
    .cfg_loss_limit(cfg_loss_limit)
  );

  lulua_fec u_fec1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .rx_clk(phy1_rx_clk),
    .rx_rst_n(phy1_rx_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .phy_tx_data(phy1_tx_data),
    .phy_rx_data(phy1_rx_data),
    .lk_tx_data(lk_tx_data[479:240]),
    .lk_tx_valid(lk_tx_valid[1]),
    .lk_tx_first(lk_tx_first[1]),
    .lk_tx_train(lk_tx_train[1]),
    .lk_tx_slot(lk_tx_slot[15:8]),
    .lk_tx_flags(lk_tx_flags[5:3]),
    .lk_tx_search(lk_tx_search[1]),
    .lk_tx_rd_start(lk_tx_rd_start[1]),
    .lk_tx_rd_slot(lk_tx_rd_slot[15:8]),
    .lk_rx_data(lk_rx_data[479:240]),
    .lk_rx_valid(lk_rx_valid[1]),
    .lk_rx_first(lk_rx_first[1]),
    .lk_rx_status(lk_rx_status[7:4]),
    .lk_rx_train(lk_rx_train[1]),
    .lk_rx_peer_slot(lk_rx_peer_slot[15:8]),
    .lk_rx_peer_flags(lk_rx_peer_flags[5:3]),
    .lk_rx_lock(lk_rx_lock[1]),
    .lk_rx_ready(lk_rx_ready[1]),
    .lk_rx_ready_slot(lk_rx_ready_slot[15:8]),
    .cfg_lane_en(cfg_lane_en[31:16]),
    .cfg_loss_limit(cfg_loss_limit)
  );

  lulua_fec u_fec2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .rx_clk(phy2_rx_clk),
    .rx_rst_n(phy2_rx_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .phy_tx_data(phy2_tx_data),
    .phy_rx_data(phy2_rx_data),
    .lk_tx_data(lk_tx_data[719:480]),
    .lk_tx_valid(lk_tx_valid[2]),
    .lk_tx_first(lk_tx_first[2]),
    .lk_tx_train(lk_tx_train[2]),
    .lk_tx_slot(lk_tx_slot[23:16]),
    .lk_tx_flags(lk_tx_flags[8:6]),
    .lk_tx_search(lk_tx_search[2]),
    .lk_tx_rd_start(lk_tx_rd_start[2]),
    .lk_tx_rd_slot(lk_tx_rd_slot[23:16]),
    .lk_rx_data(lk_rx_data[719:480]),
    .lk_rx_valid(lk_rx_valid[2]),
    .lk_rx_first(lk_rx_first[2]),
    .lk_rx_status(lk_rx_status[11:8]),
    .lk_rx_train(lk_rx_train[2]),
    .lk_rx_peer_slot(lk_rx_peer_slot[23:16]),
    .lk_rx_peer_flags(lk_rx_peer_flags[8:6]),
    .lk_rx_lock(lk_rx_lock[2]),
    .lk_rx_ready(lk_rx_ready[2]),
    .lk_rx_ready_slot(lk_rx_ready_slot[23:16]),
    .cfg_lane_en(cfg_lane_en[47:32]),
    .cfg_loss_limit(cfg_loss_limit)
  );

  lulua_fec u_fec3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .rx_clk(phy3_rx_clk),
    .rx_rst_n(phy3_rx_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .phy_tx_data(phy3_tx_data),
    .phy_rx_data(phy3_rx_data),
    .lk_tx_data(lk_tx_data[959:720]),
    .lk_tx_valid(lk_tx_valid[3]),
    .lk_tx_first(lk_tx_first[3]),
    .lk_tx_train(lk_tx_train[3]),
    .lk_tx_slot(lk_tx_slot[31:24]),
    .lk_tx_flags(lk_tx_flags[11:9]),
    .lk_tx_search(lk_tx_search[3]),
    .lk_tx_rd_start(lk_tx_rd_start[3]),
    .lk_tx_rd_slot(lk_tx_rd_slot[31:24]),
    .lk_rx_data(lk_rx_data[959:720]),
    .lk_rx_valid(lk_rx_valid[3]),
    .lk_rx_first(lk_rx_first[3]),
    .lk_rx_status(lk_rx_status[15:12]),
    .lk_rx_train(lk_rx_train[3]),
    .lk_rx_peer_slot(lk_rx_peer_slot[31:24]),
    .lk_rx_peer_flags(lk_rx_peer_flags[11:9]),
    .lk_rx_lock(lk_rx_lock[3]),
    .lk_rx_ready(lk_rx_ready[3]),
    .lk_rx_ready_slot(lk_rx_ready_slot[31:24]),
    .cfg_lane_en(cfg_lane_en[63:48]),
    .cfg_loss_limit(cfg_loss_limit)
  );

  // the top chains are stitched after synthesis
  assign scan_out[19:16] = 4'h0;

endmodule
