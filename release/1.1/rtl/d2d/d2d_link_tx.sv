module d2d_link_tx (
  input  logic         clk,
  input  logic         rst_n,
  output logic [1:0]   phase,
  output logic         choose,

  input  logic         send_train,
  input  logic [2:0]   train_flags,
  input  logic         replay_pending,
  input  logic         window_room,
  input  logic         flit_ready,
  output logic         take_replay,
  output logic         take_new,

  input  logic [7:0]   flit_seq,
  input  logic [7:0]   ack_seq,
  input  logic         hold,
  input  logic         nak_pending,
  output logic         nak_sent,

  input  logic [959:0] beat_data,
  output logic [959:0] lk_tx_data,
  output logic [3:0]   lk_tx_valid,
  output logic [3:0]   lk_tx_first,
  output logic [3:0]   lk_tx_train,
  output logic [31:0]  lk_tx_slot,
  output logic [11:0]  lk_tx_flags
);

  typedef enum logic [1:0] {
    KIND_IDLE = 2'd0,
    KIND_NEW = 2'd1,
    KIND_REPLAY = 2'd2,
    KIND_TRAIN = 2'd3
  } kind_t;

  logic [7:0]  slot;
  kind_t       kind_chosen;
  kind_t       kind_choice;
  logic        valid_choice;
  logic [7:0]  slot_choice;
  logic [2:0]  flags_choice;
  kind_t       kind_slot;
  logic        valid_slot;
  logic [7:0]  slot_slot;
  logic [2:0]  flags_slot;
  logic [7:0]  seq_slot;
  logic        header_slot;
  logic [31:0] header;

  // slot timing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      slot <= 8'd0;
    end else begin
      phase <= phase + 2'd1;
      if (choose)
        slot <= slot + 8'd1;
    end
  end

  assign choose = phase == 2'd0;

  // slot choice
  assign take_replay = choose && !send_train && replay_pending;
  assign take_new = choose && !send_train && !replay_pending && flit_ready && window_room;

  always_comb begin
    if (send_train)
      kind_chosen = KIND_TRAIN;
    else if (replay_pending)
      kind_chosen = KIND_REPLAY;
    else if (flit_ready && window_room)
      kind_chosen = KIND_NEW;
    else
      kind_chosen = KIND_IDLE;
  end

  // choice to the cycle before the first slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_choice <= KIND_TRAIN;
      valid_choice <= 1'b0;
      slot_choice <= 8'd0;
      flags_choice <= 3'd0;
      kind_slot <= KIND_TRAIN;
      valid_slot <= 1'b0;
      slot_slot <= 8'd0;
      flags_slot <= 3'd0;
      seq_slot <= 8'd0;
    end else begin
      if (choose) begin
        kind_choice <= kind_chosen;
        valid_choice <= 1'b1;
        slot_choice <= slot;
        flags_choice <= train_flags;
      end
      if (phase == 2'd2) begin
        kind_slot <= kind_choice;
        valid_slot <= valid_choice;
        slot_slot <= slot_choice;
        flags_slot <= flags_choice;
        seq_slot <= (kind_choice == KIND_IDLE) ? 8'd0 : flit_seq;
      end
    end
  end

  // header, with the acknowledgement fields of this cycle
  assign header_slot = valid_slot && (kind_slot != KIND_TRAIN);
  assign header = {8'h00, ack_seq, seq_slot, 4'h0, hold, nak_pending, 1'b0, kind_slot == KIND_NEW || kind_slot == KIND_REPLAY};
  assign nak_sent = phase == 2'd3 && header_slot && nak_pending;

  // slices, each with its own control copy
  for (genvar m = 0; m < 4; m++) begin : g_slice
    logic         payload;
    logic         header_next;
    logic         beat_first;
    logic [239:0] data;
    logic         valid;
    logic         first;
    logic         train;
    logic [7:0]   number;
    logic [2:0]   flags;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        payload <= 1'b0;
        header_next <= 1'b0;
        beat_first <= 1'b0;
      end else begin
        beat_first <= phase == 2'd2;
        if (phase == 2'd2) begin
          payload <= kind_choice == KIND_NEW || kind_choice == KIND_REPLAY;
          header_next <= valid_choice && kind_choice != KIND_TRAIN;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        first <= 1'b0;
        train <= 1'b0;
        number <= 8'd0;
        flags <= 3'd0;
      end else begin
        valid <= valid_slot;
        first <= valid_slot && beat_first;
        train <= valid_slot && kind_slot == KIND_TRAIN;
        number <= slot_slot;
        flags <= flags_slot;
      end
    end

    always_ff @(posedge clk) begin
      data <= payload ? beat_data[240*m +: 240] : 240'd0;
      if (m == 0 && beat_first)
        data[31:0] <= header_next ? header : 32'd0;
    end

    assign lk_tx_data[240*m +: 240] = data;
    assign lk_tx_valid[m] = valid;
    assign lk_tx_first[m] = first;
    assign lk_tx_train[m] = train;
    assign lk_tx_slot[8*m +: 8] = number;
    assign lk_tx_flags[3*m +: 3] = flags;
  end

endmodule
