module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic async_n;
  logic stage1_reset;
  logic stage2_reset_n;
  logic released_n;
  logic timed_stage1_n;
  logic timed_stage2_n;

  // test_mode blocks the raw reset and forces the synchronizer output high,
  // so a scan shift never resets the domain
  assign async_n = rst_n_async | test_mode;

  // asynchronous stages
  // the kit cell has only QN: the first stage holds an active-high reset
  // (QN = 1 while RESETN is low) and the second inverts it back to rst_n
  DFFASRHQNx1_ASAP7_75t_R reset_sync_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .SETN   (1'b1),
    .RESETN (async_n),
    .QN     (stage1_reset)
  );

  DFFASRHQNx1_ASAP7_75t_R reset_sync_stage2 (
    .CLK    (clk),
    .D      (stage1_reset),
    .SETN   (async_n),
    .RESETN (1'b1),
    .QN     (stage2_reset_n)
  );

  assign released_n = stage2_reset_n | test_mode;

  // timed stages
  always_ff @(posedge clk) begin
    timed_stage1_n <= released_n;
    timed_stage2_n <= timed_stage1_n;
  end

  assign rst_n = timed_stage2_n;

endmodule
