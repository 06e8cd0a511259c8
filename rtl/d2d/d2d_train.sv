module d2d_train (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic        choose,

  input  logic [3:0]  rx_lock,
  input  logic [3:0]  rx_ready,
  input  logic [31:0] rx_ready_slot,
  input  logic [3:0]  rx_first,
  input  logic [3:0]  rx_train,
  input  logic [15:0] rx_status,
  input  logic [2:0]  rx_peer_flags,
  output logic [3:0]  tx_search,
  output logic [3:0]  tx_rd_start,
  output logic [31:0] tx_rd_slot,

  input  logic [63:0] lane_en,
  input  logic [15:0] settle_cycles,
  input  logic        retrain_request,
  input  logic        replay_limit,

  output logic        send_train,
  output logic [2:0]  train_flags,
  output logic        state_loss,
  output logic        resume,

  output logic [1:0]  link_state,
  output logic        rx_data_phase,
  output logic        link_up,
  output logic        partner_locked,
  output logic        partner_lost,
  output logic        lanes_disabled,
  output logic        retrain_event,
  output logic        state_loss_event
);

  // cycles from lk_tx_rd_start to lk_rx_first at the partition pins: 7 to the decoder and
  // 14 + 128 / SEARCH_WIDTH through it; only the value modulo 4 is used, so it must follow
  // any change of the partition's SEARCH_WIDTH
  localparam int PARTITION_RX_LATENCY = 25;
  // lk_rx_first must reach the u_fec0 pins at slot phase 2, because the header is registered
  // twice in the top and so reaches the replay at phase 0, the cycle of the slot choice
  localparam int RX_FIRST_PHASE = 2;
  localparam logic [1:0] RD_START_PHASE = 2'((RX_FIRST_PHASE - 1 - PARTITION_RX_LATENCY) & 3);
  localparam int SEARCH_HOLDOFF = 15;

  typedef enum logic [1:0] {
    TRAIN = 2'd0,
    ALIGNED = 2'd1,
    DATA_NEXT = 2'd2,
    DATA = 2'd3
  } link_t;

  typedef enum logic [1:0] {
    PICK_WAIT,
    PICK_COMPARE,
    PICK_SELECT,
    PICK_PHASE
  } pick_t;

  link_t       state;
  pick_t       pick;
  logic [3:0]  holdoff;
  logic        settling;
  logic [15:0] settle_count;
  logic        kept;
  logic        loss_taken;
  logic        loss_this_training;

  logic [3:0]  lock_q;
  logic [3:0]  ready_q;
  logic [7:0]  ready_slot_q [4];
  logic        rx_first_q;
  logic [3:0]  rx_train_q;
  logic [3:0]  rx_failed_q;
  logic [3:0]  train_mark;
  logic [2:0]  peer_flags_q;
  logic [7:0]  candidate_slot [4];
  logic [3:0]  oldest;
  logic [3:0]  oldest_q;
  logic [7:0]  start_slot;

  logic        all_locked;
  logic        all_ready;
  logic        train_slot;
  logic        stream_seen;
  logic        lost_stream;
  logic        peer_read;
  logic        peer_lost;
  logic        take_loss;
  logic        lost_now;
  logic        retrain;
  logic [63:0] lane_en_q;
  logic        lanes_changed;

  // partition status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_q <= 4'h0;
      ready_q <= 4'h0;
      rx_first_q <= 1'b0;
      rx_train_q <= 4'h0;
    end else begin
      lock_q <= rx_lock;
      ready_q <= rx_ready;
      rx_first_q <= &rx_first;
      rx_train_q <= rx_train;
    end
  end

  always_ff @(posedge clk) begin
    peer_flags_q <= rx_peer_flags;
    for (int m = 0; m < 4; m++)
      rx_failed_q[m] <= rx_status[4*m + 2] || rx_status[4*m + 3];
    for (int m = 0; m < 4; m++)
      ready_slot_q[m] <= rx_ready_slot[8*m +: 8];
  end

  assign all_locked = &lock_q;
  assign all_ready = &ready_q;
  // in the data phase a payload may carry the marker, and only a codeword that also fails its
  // decode or crc is taken as training
  assign train_mark = rx_train_q & (rx_data_phase ? rx_failed_q : 4'hF);
  assign train_slot = rx_first_q && &train_mark;
  // codewords that leave the decoders after a retrain may be data with a marker payload, and
  // their flags are never taken
  assign peer_read = state != TRAIN && train_slot;
  assign peer_lost = peer_read && !peer_flags_q[1] && state == ALIGNED;
  assign take_loss = peer_lost && !loss_taken;
  assign lost_now = loss_this_training || take_loss;
  // the read can start a few slots ahead of the partner's training, on the tail of the stream
  // that it sent before it fell back, and codewords ahead of the first training one are passed
  // over. after it, any codeword start that is not training until data_next means that the
  // partner's stream was lost.
  assign lost_stream = state != TRAIN && !rx_data_phase && stream_seen && rx_first_q && !(&rx_train_q);
  assign lanes_disabled = ~&lane_en;

  // the partitions search again after any change of their lane enables, so the pick of the
  // read start waits for their new lock
  always_ff @(posedge clk) begin
    lane_en_q <= lane_en;
  end

  assign lanes_changed = lane_en != lane_en_q;

  // retrain causes
  always_comb begin
    retrain = retrain_request;
    if (state != TRAIN && (!all_locked || lanes_disabled || replay_limit))
      retrain = 1'b1;
    if (rx_data_phase && train_slot)
      retrain = 1'b1;
    if (lost_stream)
      retrain = 1'b1;
    // a partner that falls back to training before its data_next would otherwise leave this
    // end sending data to a receiver that never enters the data phase
    if ((state == DATA_NEXT || state == DATA) && !rx_data_phase && train_slot && !peer_flags_q[0])
      retrain = 1'b1;
  end

  // oldest of the four ready slots, which lie within 16 slots of each other
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (((candidate_slot[j] - candidate_slot[i]) & 8'hF0) != 8'h00)
          oldest[i] = 1'b0;
      end
    end
  end

  always_comb begin
    start_slot = candidate_slot[0];
    for (int i = 3; i >= 0; i--) begin
      if (oldest_q[i])
        start_slot = candidate_slot[i];
    end
  end

  // link state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TRAIN;
      pick <= PICK_WAIT;
      holdoff <= 4'(SEARCH_HOLDOFF);
      settling <= 1'b1;
      settle_count <= 16'd0;
      kept <= 1'b0;
      stream_seen <= 1'b0;
      loss_taken <= 1'b0;
      loss_this_training <= 1'b0;
      partner_locked <= 1'b0;
      partner_lost <= 1'b0;
      rx_data_phase <= 1'b0;
      tx_search <= 4'h0;
      tx_rd_start <= 4'h0;
      state_loss <= 1'b0;
      resume <= 1'b0;
      retrain_event <= 1'b0;
      state_loss_event <= 1'b0;
      link_up <= 1'b0;
      tx_rd_slot <= '0;
      oldest_q <= 4'h0;
      for (int m = 0; m < 4; m++)
        candidate_slot[m] <= 8'd0;
    end else begin
      tx_search <= 4'h0;
      tx_rd_start <= 4'h0;
      state_loss <= 1'b0;
      resume <= 1'b0;
      retrain_event <= 1'b0;
      state_loss_event <= 1'b0;
      link_up <= state == DATA && rx_data_phase;

      // after a core reset the first search waits a round trip, so that nothing the partner
      // sent before it read this end's reset is ever aligned on
      if (settling) begin
        settle_count <= settle_count + 16'd1;
        if (settle_count >= settle_cycles) begin
          settling <= 1'b0;
          tx_search <= 4'hF;
        end
      end

      if (state == TRAIN)
        stream_seen <= 1'b0;
      else if (peer_read)
        stream_seen <= 1'b1;

      if (peer_read) begin
        partner_locked <= peer_flags_q[0];
        if (peer_flags_q[2]) begin
          rx_data_phase <= 1'b1;
          kept <= 1'b1;
        end
      end

      // loss of state: kept = 0 from the partner is taken once, while this end has sent and
      // delivered nothing since, and then both ends are fresh
      if (peer_read && peer_flags_q[1])
        loss_taken <= 1'b0;
      if (peer_lost)
        kept <= 1'b1;
      if (take_loss) begin
        loss_taken <= 1'b1;
        loss_this_training <= 1'b1;
        partner_lost <= 1'b1;
        state_loss <= 1'b1;
        state_loss_event <= 1'b1;
      end

      if (retrain) begin
        state <= TRAIN;
        pick <= PICK_WAIT;
        holdoff <= 4'(SEARCH_HOLDOFF);
        tx_search <= 4'hF;
        retrain_event <= 1'b1;
        partner_locked <= 1'b0;
        rx_data_phase <= 1'b0;
      end else begin
        case (state)
          TRAIN: begin
            if (lanes_changed) begin
              pick <= PICK_WAIT;
              holdoff <= 4'(SEARCH_HOLDOFF);
            end else if (settling) begin
              pick <= PICK_WAIT;
              holdoff <= 4'(SEARCH_HOLDOFF);
            end else if (holdoff != 4'd0) begin
              holdoff <= holdoff - 4'd1;
            end else begin
              case (pick)
                PICK_WAIT: begin
                  if (all_locked && all_ready && !lanes_disabled) begin
                    candidate_slot <= ready_slot_q;
                    pick <= PICK_COMPARE;
                  end
                end

                // slots apart mean that a module locked on another stream, so every
                // module searches again rather than reporting the same slot for ever
                PICK_COMPARE: begin
                  oldest_q <= oldest;
                  if (oldest == 4'h0) begin
                    pick <= PICK_WAIT;
                    holdoff <= 4'(SEARCH_HOLDOFF);
                    tx_search <= 4'hF;
                  end else begin
                    pick <= PICK_SELECT;
                  end
                end

                PICK_SELECT: begin
                  tx_rd_slot <= {4{start_slot}};
                  pick <= PICK_PHASE;
                end

                PICK_PHASE: begin
                  if (!all_locked || lanes_disabled) begin
                    pick <= PICK_WAIT;
                  end else if (phase == RD_START_PHASE) begin
                    tx_rd_start <= 4'hF;
                    state <= ALIGNED;
                    pick <= PICK_WAIT;
                  end
                end

                default: begin
                  pick <= PICK_WAIT;
                end
              endcase
            end
          end

          // a loss taken in this training left nothing to resume
          ALIGNED: begin
            if (partner_locked && kept) begin
              state <= DATA_NEXT;
              resume <= !lost_now;
              partner_lost <= lost_now;
              loss_this_training <= 1'b0;
            end
          end

          DATA_NEXT: begin
            if (choose)
              state <= DATA;
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign send_train = state != DATA;
  assign train_flags = {state == DATA_NEXT, kept, state != TRAIN};
  assign link_state = state;

endmodule
