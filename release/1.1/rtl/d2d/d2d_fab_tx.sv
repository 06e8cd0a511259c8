module d2d_fab_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         fab_tx_valid,
  input  logic         fab_tx_first,
  input  logic [959:0] fab_tx_data,
  output logic         fab_tx_credit,

  input  logic [1:0]   phase,
  input  logic         take,
  output logic         flit_ready,
  output logic [959:0] beat_data
);

  logic [959:0] beat_store [8];
  logic [7:0]   beat_write;
  logic         tail;
  logic [1:0]   write_beat;
  logic [1:0]   beat_index;
  logic         head;
  logic [1:0]   held;
  logic         taken;
  logic [1:0]   initial_credits;

  assign beat_index = fab_tx_first ? 2'd0 : write_beat;

  // beat storage, entry in the upper index bit
  // each beat register has its own clock gate, so the 7,600 storage flops need no hold mux
  for (genvar i = 0; i < 8; i++) begin : g_beat
    localparam int LOW = (i % 4 == 0) ? 32 : 0;
    logic             gated_clk;
    logic [959:LOW]   data;

    assign beat_write[i] = fab_tx_valid && {tail, beat_index} == 3'(i);

    clock_gate u_gate (
      .clk(clk),
      .enable(beat_write[i]),
      .test_enable(test_mode),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= fab_tx_data[959:LOW];
    end

    if (LOW == 0) begin : g_full
      assign beat_store[i] = data;
    end else begin : g_header
      assign beat_store[i] = {data, 32'd0};
    end
  end

  // write side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 1'b0;
      write_beat <= 2'd0;
    end else if (fab_tx_valid) begin
      write_beat <= beat_index + 2'd1;
      if (beat_index == 2'd3)
        tail <= ~tail;
    end
  end

  // a flit counts as held once its third beat is stored, because the fourth is then on the
  // port and is stored at the end of the choice cycle, before the first read of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'b00;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (take && head == 1'(e))
          held[e] <= 1'b0;
        else if (fab_tx_valid && tail == 1'(e) && beat_index == 2'd2)
          held[e] <= 1'b1;
      end
    end
  end

  // read side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (take)
        taken <= 1'b1;
      else if (phase == 2'd3)
        taken <= 1'b0;
      if (phase == 2'd3 && taken)
        head <= ~head;
    end
  end

  assign flit_ready = held[head];

  assign beat_data = beat_store[{head, phase}];

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 2'd2;
      fab_tx_credit <= 1'b0;
    end else begin
      fab_tx_credit <= take || initial_credits != 2'd0;
      if (initial_credits != 2'd0)
        initial_credits <= initial_credits - 2'd1;
    end
  end

endmodule
