module d2d_clkrst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_clk_phase,
  output logic core_rst_sync_n,
  output logic axi_rst_sync_n
);

  logic core_rst_timed_n;
  logic [2:0] core_release_q;
  logic axi_rst_core_n;
  logic axi_rst_core_last;
  logic phase_set;
  logic axi_release_n;
  logic divider_enable;
  logic divider_next;

  // resets
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_timed_n)
  );

  // three more stages put the release of the core domain on the 8th core edge after
  // core_rst_n rises, the cycle from which the fabric ports are specified to be live;
  // the assertion keeps the synchronizer's timing
  always_ff @(posedge core_clk) begin
    core_release_q <= {core_release_q[1:0], core_rst_timed_n};
  end

  assign core_rst_sync_n = core_release_q[2] & core_rst_timed_n;

  reset_sync u_axi_reset_core (
    .clk(core_clk),
    .rst_n_async(axi_rst_n),
    .test_mode(test_mode),
    .rst_n(axi_rst_core_n)
  );

  // the axi domain leaves reset only after the divider has taken its phase from the
  // release pulse, so its synchronous reset always sees running, known clock edges
  assign axi_release_n = axi_rst_n & axi_rst_core_last;

  reset_sync u_axi_reset (
    .clk(axi_clk),
    .rst_n_async(axi_release_n),
    .test_mode(test_mode),
    .rst_n(axi_rst_sync_n)
  );

  // axi clock divider
  // the phase is set by a single pulse at each edge of the axi reset and is never held,
  // so axi_clk keeps running through both resets; the pulse at the release also gives
  // the divider a known phase when the reset was low from power-up
  assign phase_set = axi_rst_core_last ^ axi_rst_core_n;
  assign divider_next = phase_set ? 1'b0 : ~divider_enable;

  always_ff @(posedge core_clk) begin
    axi_rst_core_last <= axi_rst_core_n;
    divider_enable <= divider_next;
    axi_clk_phase <= divider_next;
  end

  clock_gate u_axi_clock_gate (
    .clk(core_clk),
    .enable(divider_enable),
    .test_enable(test_mode),
    .gclk(axi_clk)
  );

endmodule
