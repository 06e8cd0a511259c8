module d2d_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   phase,
  input  logic         choose,
  input  logic         data_phase,

  input  logic         take_replay,
  input  logic         take_new,
  output logic         replay_pending,
  output logic         window_room,
  output logic [7:0]   flit_seq,

  input  logic [7:0]   header_ack_early,
  input  logic         header_valid,
  input  logic         header_nak,
  input  logic         header_hold,

  input  logic [15:0]  timer_limit,
  input  logic [7:0]   rewind_limit,
  input  logic         state_loss,
  input  logic         resume,
  output logic         replay_limit,
  output logic         rewind_event,

  input  logic [959:0] new_beat,
  output logic [959:0] sent_beat
);

  logic [7:0]  oldest;
  logic [7:0]  next_new;
  logic [7:0]  replay;
  logic [7:0]  replay_start;
  logic        by_nak;
  logic [7:0]  rewinds;
  logic        hold_view;
  logic [15:0] timer;
  logic        timer_expired;
  logic        timer_cleared;

  // bounds, valid from the second cycle after a change and so at every choice
  logic [7:0]  span;
  logic [7:0]  replay_offset;
  logic        running;
  logic        rewinds_full;
  logic        limit_zero;

  logic [7:0]  ack;
  logic [7:0]  ack_offset;
  logic [7:0]  ack_span;
  logic        ack_room;
  logic        held_valid;
  logic [7:0]  held_ack;
  logic [7:0]  held_offset;
  logic [7:0]  held_span;
  logic        held_room;
  logic        held_nak;
  logic        held_hold;

  logic        event_valid;
  logic [7:0]  event_ack;
  logic [7:0]  event_offset;
  logic        event_nak;
  logic        event_hold;
  logic        event_room;
  logic        in_window;
  logic        used;
  logic        moved;
  logic        replay_behind;
  logic        at_next;
  logic        nak_ignored;
  logic        nak_rewind;
  logic        nak_counted;
  logic        over_limit;
  logic        nak_rewinds;
  logic        timer_run;
  logic        timer_fire;
  logic        timer_over;
  logic        timer_rewinds;
  logic        timer_clear;
  logic [7:0]  rewinds_base;
  logic [7:0]  replay_now;
  logic [7:0]  replay_after;

  // header offset against the window, and the room that the window would have with the
  // header applied, taken a cycle early from the raw header
  assign ack_span = next_new - header_ack_early;

  always_ff @(posedge clk) begin
    ack <= header_ack_early;
    ack_offset <= header_ack_early - oldest;
    ack_room <= ack_span[7:6] == 2'b00;
  end

  always_ff @(posedge clk) begin
    span <= next_new - oldest;
    replay_offset <= replay - oldest;
    running <= replay != next_new;
    rewinds_full <= rewinds >= rewind_limit;
    limit_zero <= rewind_limit == 8'd0;
  end

  // a header that arrives away from the choice cycle waits for it, and its offset and room
  // are taken again because a choice in the cycle before may have moved both numbers
  always_ff @(posedge clk) begin
    if (!rst_n || state_loss || choose) begin
      held_valid <= 1'b0;
    end else if (header_valid) begin
      held_valid <= 1'b1;
      held_ack <= ack;
      held_offset <= ack - oldest;
      held_room <= held_span[7:6] == 2'b00;
      held_nak <= header_nak;
      held_hold <= header_hold;
    end
  end

  assign held_span = next_new - ack;

  assign event_valid = choose && (header_valid || held_valid);
  assign event_ack = header_valid ? ack : held_ack;
  assign event_offset = header_valid ? ack_offset : held_offset;
  assign event_nak = header_valid ? header_nak : held_nak;
  assign event_hold = header_valid ? header_hold : held_hold;
  assign event_room = header_valid ? ack_room : held_room;

  // header rules
  assign in_window = event_offset <= span;
  assign used = event_valid && in_window;
  assign moved = used && event_offset != 8'd0;
  assign replay_behind = event_offset > replay_offset;
  assign at_next = event_offset == span;

  assign nak_ignored = !event_hold && event_ack == replay_start && by_nak && running;
  assign nak_rewind = used && event_nak && !at_next && !nak_ignored;
  assign nak_counted = nak_rewind && !event_hold;
  assign over_limit = moved ? limit_zero : rewinds_full;
  assign nak_rewinds = nak_rewind && !(nak_counted && over_limit);

  // replay timer
  assign timer_run = data_phase && span != 8'd0 && !running && !hold_view;
  assign timer_fire = choose && timer_expired && !timer_cleared && timer_run && !moved && !nak_rewind;
  assign timer_over = timer_fire && rewinds_full;
  assign timer_rewinds = timer_fire && !rewinds_full;
  assign timer_clear = moved || nak_rewinds || timer_fire || hold_view || !data_phase || resume || state_loss;

  // replay pointer as the choice of this cycle sees it, and one past it, both from the same selects
  always_comb begin
    replay_now = replay;
    replay_after = replay + 8'd1;
    replay_pending = running;
    if (moved && replay_behind) begin
      replay_now = event_ack;
      replay_after = event_ack + 8'd1;
      replay_pending = !at_next;
    end
    if (nak_rewinds) begin
      replay_now = event_ack;
      replay_after = event_ack + 8'd1;
      replay_pending = 1'b1;
    end
    if (timer_rewinds) begin
      replay_now = oldest;
      replay_after = oldest + 8'd1;
      replay_pending = 1'b1;
    end
  end

  // an acknowledgement of this choice frees its room for the same choice; one inside the
  // window never leaves less room than span, so no test of moved is needed
  assign window_room = span[7:6] == 2'b00 || (used && event_room);
  assign rewinds_base = moved ? 8'd0 : rewinds;

  always_ff @(posedge clk) begin
    if (!rst_n || state_loss) begin
      oldest <= 8'd0;
      next_new <= 8'd0;
      replay <= 8'd0;
      replay_start <= 8'd0;
      by_nak <= 1'b0;
      rewinds <= 8'd0;
      hold_view <= 1'b0;
    end else if (resume) begin
      replay <= oldest;
      replay_start <= oldest;
      by_nak <= 1'b0;
      rewinds <= 8'd0;
      hold_view <= 1'b0;
    end else begin
      if (moved)
        oldest <= event_ack;
      if (take_new)
        next_new <= next_new + 8'd1;
      // the pointer moves with every flit sent, so it equals the next new number when idle
      replay <= (take_replay || take_new) ? replay_after : replay_now;
      if (used)
        hold_view <= event_hold && !event_nak;

      if (nak_rewinds) begin
        replay_start <= event_ack;
        by_nak <= 1'b1;
      end else if (timer_rewinds) begin
        replay_start <= oldest;
        by_nak <= 1'b0;
      end

      if (nak_counted && !over_limit)
        rewinds <= rewinds_base + 8'd1;
      else if (timer_rewinds)
        rewinds <= rewinds + 8'd1;
      else
        rewinds <= rewinds_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= 16'd0;
      timer_expired <= 1'b0;
      timer_cleared <= 1'b1;
      replay_limit <= 1'b0;
      rewind_event <= 1'b0;
    end else begin
      if (timer_clear)
        timer <= 16'd0;
      else if (timer_run)
        timer <= timer + 16'd1;
      timer_expired <= timer >= timer_limit;
      timer_cleared <= timer_clear;
      replay_limit <= (nak_counted && over_limit) || timer_over;
      rewind_event <= nak_rewinds || timer_rewinds || (resume && oldest != next_new);
    end
  end

  always_ff @(posedge clk) begin
    if (choose)
      flit_seq <= take_replay ? replay_now : next_new;
  end

  // srams, two per slice, with registered inputs and outputs beside them
  for (genvar m = 0; m < 4; m++) begin : g_slice
    logic [7:0]   address;
    logic         enable;
    logic         write;
    logic         read_data;
    logic [119:0] write_data [2];
    logic [127:0] read_word [2];
    logic [239:0] new_data;
    logic [239:0] sent_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        address <= 8'd0;
        enable <= 1'b0;
        write <= 1'b0;
        read_data <= 1'b0;
      end else begin
        address[1:0] <= phase;
        if (choose) begin
          address[7:2] <= take_replay ? replay_now[5:0] : next_new[5:0];
          enable <= take_replay || take_new;
          write <= take_new;
        end
        read_data <= enable && !write;
      end
    end

    always_ff @(posedge clk) begin
      write_data[0] <= new_beat[240*m +: 120];
      write_data[1] <= new_beat[240*m + 120 +: 120];
      new_data <= {write_data[1], write_data[0]};
      sent_data <= read_data ? {read_word[1][119:0], read_word[0][119:0]} : new_data;
    end

    assign sent_beat[240*m +: 240] = sent_data;

    for (genvar h = 0; h < 2; h++) begin : g_half
      sram_sp256x128 u_sram (
        .clk(clk),
        .ce(enable),
        .we(write),
        .addr(address),
        .wdata({8'h00, write_data[h]}),
        .rdata(read_word[h])
      );
    end
  end

endmodule
