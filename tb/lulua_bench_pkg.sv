`timescale 1ns/1ps

package lulua_bench_pkg;
  import lulua_ref_pkg::*;

  int unsigned checks_passed = 0;
  int unsigned checks_failed = 0;
  longint now_cycle = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      if (checks_failed <= 40)
        $display("ERROR cycle %0d: %s", now_cycle, what);
    end
  endfunction

  function automatic void note(string what);
    $display("cycle %0d: %s", now_cycle, what);
  endfunction

  class prng;
    bit [63:0] state = 0;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (3)
        void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned n);
      return next() % n;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  class flit;
    int unsigned id = 0;
    int unsigned epoch = 0;
    beat_t beat [4] = '{default: 0};

    // the id and a tag go into beat 0 so that a wrong flit is easy to name
    function new(int unsigned id, bit [31:0] tag, bit [63:0] seed);
      bit [63:0] x;
      this.id = id;
      x = seed ^ {tag, id} ^ 64'h9E37_79B9_7F4A_7C15;
      for (int k = 0; k < 4; k++)
        for (int w = 0; w < 15; w++) begin
          x = x ^ (x << 13);
          x = x ^ (x >> 7);
          x = x ^ (x << 17);
          beat[k][64 * w +: 64] = x;
        end
      beat[0][31:0] = 0;
      beat[0][63:32] = id;
      beat[0][95:64] = tag;
    endfunction
  endclass

  // compares a received flit with the expected one, bits 31:0 of beat 0 aside
  function automatic bit same_flit(input beat_t a [4], input beat_t b [4]);
    return a[0][959:32] == b[0][959:32] && a[1] == b[1] && a[2] == b[2] && a[3] == b[3];
  endfunction

  typedef enum int {FAULT_UNCORRECTABLE, FAULT_CRC, FAULT_LANE_WORD, FAULT_BURST, FAULT_BYTES, FAULT_PARITY} fault_e;

  typedef struct {
    fault_e kind;
    int module_index;
    int beat;
    int lane;
    int start;
    int length;
    int after;
    bit replay_only;
  } fault_t;

  typedef struct {
    int unsigned flit_id;
    bit on_data;
    byte_t n;
    bit hold;
    longint sent_cycle;
    longint t_hdr;
    longint t_slice;
    bit have_hdr;
    bit have_slice;
    byte_t outstanding;
    bit fresh_before_replay;
  } nak_record_t;

  typedef enum int {LS_TRAIN, LS_ALIGNED, LS_DATA_NEXT, LS_DATA} link_state_e;

  // behavioural far end of the link
  class lulua_partner;
    lulua_link_rules link;
    prng rng;
    bit [63:0] seed = 0;
    bit [31:0] tag = 0;

    int unsigned loss_limit = 4;
    bit [15:0] lane_enable [4] = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
    bit checks_on = 1;
    int unsigned source_percent = 100;
    bit source_enable = 1;
    bit sink_stall = 0;
    bit refuse = 0;
    bit nak_twice = 0;
    // the next new data flit is lost on the way: an idle flit takes its slot, and the flit stays in the replay buffer
    bit hide_next = 0;
    bit hid_one = 0;
    byte_t hidden_seq = 0;

    link_state_e state = LS_TRAIN;
    bit kept = 0;
    int unsigned train_entries = 0;
    string train_reason;
    bit dut_loss_allowed = 0;
    int unsigned current_epoch = 0;
    int unsigned loss_epoch = 0;
    int unsigned state_losses = 0;
    int unsigned flits_lost = 0;

    // transmit
    byte_t tx_slot = 0;
    int tx_phase = 0;
    word_t tx_words [4][4];
    flit replay_buffer [256];
    int unsigned next_id = 0;
    flit sent_q [$];
    fault_t tx_faults [$];
    int unsigned predicted_corrected = 0;
    int unsigned predicted_uncorrectable = 0;
    int unsigned predicted_crc = 0;
    int unsigned tx_data_flits = 0;
    int unsigned tx_replayed_flits = 0;
    int unsigned tx_fault_id = 0;
    longint tx_fault_cycle = 0;

    // receive
    bit rx_locked = 0;
    bit rx_data = 0;
    int rx_count = 0;
    byte_t rx_slot = 0;
    word_t rx_words [4][4];
    longint rx_port_cycle = 0;
    int search_hits = 0;
    byte_t search_slot = 0;
    int bad_run [4] = '{default: 0};
    bit peer_locked = 0;
    flit expect_q [$];
    fault_t rx_faults [$];
    int unsigned rx_flits_good = 0;
    int unsigned rx_flits_bad = 0;
    int unsigned rx_delivered = 0;
    int unsigned rx_naks = 0;
    int unsigned rx_hold_naks = 0;
    int unsigned rx_hold_headers = 0;
    int unsigned rx_trainings_in_data = 0;
    int unsigned codewords_corrected = 0;
    int unsigned codewords_uncorrectable = 0;
    int unsigned codewords_crc = 0;
    bit rx_seen = 0;
    byte_t rx_highest = 0;
    byte_t rx_fault_seq = 0;
    bit rx_fault_replayed = 0;

    // measurement
    nak_record_t naks [$];
    longint arrive_delay = 0;
    longint cycle = 0;

    // acknowledgements the dut has surely taken, by the cycle this end sent them
    bit ack_check = 0;
    longint ack_delay = 0;
    longint ack_sent_at [$];
    byte_t ack_sent [$];
    bit ack_floor_valid = 0;
    byte_t ack_floor = 0;
    int unsigned acks_passed = 0;

    function new(bit [63:0] seed, bit [31:0] tag);
      this.seed = seed;
      this.tag = tag;
      rng = new(seed ^ 64'h5041_5254_4E45_5200);
      for (int m = 0; m < 4; m++)
        for (int c = 0; c < 4; c++) begin
          tx_words[m][c] = 0;
          rx_words[m][c] = 0;
        end
      link = new();
      tx_slot = byte_t'(rng.next());
      state = LS_TRAIN;
      kept = 0;
      dut_loss_allowed = 1;
      next_id = 1;
      enter_train("power-up");
      train_entries = 0;
    endfunction

    function void enter_train(string reason);
      state = LS_TRAIN;
      train_entries++;
      train_reason = reason;
      rx_locked = 0;
      rx_data = 0;
      rx_count = 0;
      search_hits = 0;
      peer_locked = 0;
      refuse = 0;
      for (int m = 0; m < 4; m++)
        bad_run[m] = 0;
      link.retrain_request = 0;
      link.rewinds = 0;
      link.leave_data();
      forget_acks();
    endfunction

    // headers sent near a training may never be read, so the floor starts again
    function void forget_acks();
      ack_sent_at.delete();
      ack_sent.delete();
      ack_floor_valid = 0;
    endfunction

    // a data flit from the dut never lies behind an acknowledgement that it took at least ack_delay earlier
    function void check_ack_floor(byte_t seq, longint port_cycle);
      while (ack_sent_at.size() != 0 && port_cycle > ack_sent_at[0] + ack_delay) begin
        ack_floor = ack_sent[0];
        ack_floor_valid = 1;
        void'(ack_sent_at.pop_front());
        void'(ack_sent.pop_front());
      end
      if (!ack_floor_valid)
        return;
      if (seq_ahead(ack_floor, seq))
        check(0, $sformatf("dut sent seq %0d after it had taken the acknowledgement up to %0d", seq, ack_floor));
      else
        acks_passed++;
    endfunction

    // the dut sent kept = 0
    virtual function void peer_lost_state();
      if (checks_on && !dut_loss_allowed) begin
        check(0, "dut sent kept=0 without a core reset since its last data phase");
        dut_loss_allowed = 1;
      end
      if (loss_epoch == current_epoch && state_losses != 0)
        return;
      loss_epoch = current_epoch;
      state_losses++;
      flits_lost += sent_q.size();
      sent_q.delete();
      link.clear();
      forget_acks();
      rx_seen = 0;
      for (int i = 0; i < 256; i++)
        replay_buffer[i] = null;
      while (expect_q.size() != 0 && expect_q[0].epoch < current_epoch) begin
        void'(expect_q.pop_front());
        flits_lost++;
      end
    endfunction

    virtual function bit source_ready();
      return source_enable && (source_percent >= 100 || rng.chance(source_percent));
    endfunction

    virtual function flit take_new();
      flit f;
      f = new(next_id, tag, seed);
      next_id++;
      sent_q.push_back(f);
      return f;
    endfunction

    virtual function bit sink_credit();
      return !sink_stall;
    endfunction

    virtual function void deliver(beat_t beats [4], header_t h);
      flit f;
      if (expect_q.size() == 0) begin
        check(0, $sformatf("partner received seq %0d but the fabric sent nothing more", h.seq));
      end else begin
        f = expect_q.pop_front();
        if (!same_flit(beats, f.beat))
          check(0, $sformatf("partner received flit id %0d seq %0d, expected fabric flit id %0d",
                             beats[0][63:32], h.seq, f.id));
      end
    endfunction

    // transmit

    // faults on the bytes of a codeword, before the lane interleave
    function void apply_byte_fault(fault_t f, inout codeword_t cw, input byte_t slot);
      codeword_t probe;
      status_t st;
      int positions [3];
      case (f.kind)
        FAULT_CRC: begin
          cw[30 * f.beat + 7] = cw[30 * f.beat + 7] ^ 8'h5A;
          rs_parity(cw);
        end
        FAULT_UNCORRECTABLE: begin
          // three bytes in the beat, redrawn until the code gives up on them
          do begin
            probe = cw;
            positions[0] = 30 * f.beat + rng.below(10);
            positions[1] = 30 * f.beat + 10 + rng.below(10);
            positions[2] = 30 * f.beat + 20 + rng.below(10);
            for (int i = 0; i < 3; i++)
              probe[positions[i]] = probe[positions[i]] ^ byte_t'(rng.below(255) + 1);
            st = decode(probe, slot);
          end while (!st.uncorrectable);
          cw = probe;
        end
        FAULT_BYTES: begin
          cw[f.start] = cw[f.start] ^ byte_t'(rng.below(255) + 1);
          if (f.length != f.start)
            cw[f.length] = cw[f.length] ^ byte_t'(rng.below(255) + 1);
        end
        FAULT_PARITY: begin
          // three of the four parity bytes, redrawn until the code gives up on them while bytes 0 to 123 and so
          // the crc stay intact: the codeword is flagged uncorrectable alone
          do begin
            probe = cw;
            positions[0] = 124 + rng.below(4);
            positions[1] = 124 + (positions[0] - 124 + 1 + rng.below(3)) % 4;
            do
              positions[2] = 124 + rng.below(4);
            while (positions[2] == positions[0] || positions[2] == positions[1]);
            for (int i = 0; i < 3; i++)
              probe[positions[i]] = probe[positions[i]] ^ byte_t'(rng.below(255) + 1);
            st = decode(probe, slot);
          end while (!st.uncorrectable || st.crc_error);
          cw = probe;
        end
        default: ;
      endcase
    endfunction

    // faults along one lane, after the interleave
    function void apply_lane_fault(fault_t f, inout word_t words [4], input byte_t slot);
      word_t trial [4];
      codeword_t probe;
      status_t st;
      int bit_index;
      if (f.kind == FAULT_LANE_WORD) begin
        words[f.beat][16 * f.lane +: 16] = words[f.beat][16 * f.lane +: 16] ^ 16'(rng.below(65535) + 1);
        return;
      end
      if (f.kind != FAULT_BURST)
        return;
      // first and last bit flipped and the rest at random, a long burst redrawn until it is uncorrectable
      for (int tries = 0; tries < 20; tries++) begin
        trial = words;
        for (int i = 0; i < f.length; i++) begin
          bit_index = f.start + i;
          if (i == 0 || i == f.length - 1 || rng.chance(50))
            trial[bit_index / 16][16 * f.lane + bit_index % 16] = ~trial[bit_index / 16][16 * f.lane + bit_index % 16];
        end
        if (f.length <= 9)
          break;
        from_words(trial, probe);
        st = decode(probe, slot);
        if (st.uncorrectable)
          break;
      end
      words = trial;
    endfunction

    function bit predict(input word_t words [4], input byte_t slot);
      codeword_t probe;
      status_t st;
      from_words(words, probe);
      st = decode(probe, slot);
      if (st.corrected != 0)
        predicted_corrected++;
      if (st.uncorrectable)
        predicted_uncorrectable++;
      if (st.crc_error)
        predicted_crc++;
      return status_good(st);
    endfunction

    function void build_slot();
      codeword_t cw;
      word_t words [4];
      train_flags_t flags;
      header_t h;
      send_e what;
      byte_t seq;
      flit f;
      beat_t beats [4];
      bit faulted;
      bit spoilt;
      bit repeat_nak;
      bit hidden;

      case (state)
        LS_TRAIN:
          if (rx_locked)
            state = LS_ALIGNED;
        LS_ALIGNED:
          if (!rx_locked)
            state = LS_TRAIN;
          else if (peer_locked)
            state = LS_DATA_NEXT;
        default: ;
      endcase

      if (state != LS_DATA) begin
        flags.locked = (state != LS_TRAIN);
        flags.kept = kept;
        flags.data_next = (state == LS_DATA_NEXT);
        for (int m = 0; m < 4; m++) begin
          training_words(tx_slot, flags, lane_enable[m], words);
          for (int c = 0; c < 4; c++)
            tx_words[m][c] = words[c];
        end
        if (state == LS_DATA_NEXT) begin
          state = LS_DATA;
          kept = 1;
          link.resume();
        end
        return;
      end

      what = link.choose(source_ready(), seq);
      f = null;
      case (what)
        SEND_NEW: begin
          f = take_new();
          replay_buffer[seq] = f;
          tx_data_flits++;
        end
        SEND_REPLAY: begin
          f = replay_buffer[seq];
          tx_replayed_flits++;
          if (f == null) begin
            check(0, $sformatf("partner replay of seq %0d with no flit in the buffer", seq));
            f = new(0, tag, seed);
          end
        end
        default: ;
      endcase

      hidden = 0;
      if (hide_next && what == SEND_NEW && tx_faults.size() == 0) begin
        hidden = 1;
        hide_next = 0;
        hid_one = 1;
        hidden_seq = seq;
      end
      repeat_nak = link.nak_pending && nak_twice;
      h = link.tx_header((f == null || hidden) ? KIND_IDLE : KIND_DATA, hidden ? byte_t'(0) : seq);
      if (repeat_nak) begin
        // the next header repeats the NAK, which the dut must ignore
        link.nak_pending = 1;
        link.nak_hold = h.hold;
        nak_twice = 0;
      end
      if (h.nak)
        naks.push_back('{flit_id: f == null ? 0 : f.id, on_data: (what == SEND_NEW), n: h.ack_seq, hold: h.hold,
                         sent_cycle: cycle, t_hdr: 0, t_slice: 0, have_hdr: 0, have_slice: 0,
                         outstanding: rx_seen ? byte_t'(rx_highest - h.ack_seq + 1) : 0,
                         fresh_before_replay: 0});

      faulted = 0;
      spoilt = 0;
      if (what == SEND_NEW) begin
        foreach (tx_faults[i])
          if (tx_faults[i].after == 0)
            faulted = 1;
      end
      if (faulted) begin
        tx_fault_id = f.id;
        tx_fault_cycle = cycle;
      end
      if (f != null)
        beats = f.beat;
      for (int m = 0; m < 4; m++) begin
        if (f != null && !hidden) begin
          flit_slices(beats, m, cw);
        end else begin
          for (int b = 0; b < 120; b++)
            cw[b] = 0;
        end
        if (m == 0)
          {cw[3], cw[2], cw[1], cw[0]} = pack_header(h);
        encode(cw, tx_slot);
        if (faulted)
          foreach (tx_faults[i])
            if (tx_faults[i].module_index == m && tx_faults[i].after == 0)
              apply_byte_fault(tx_faults[i], cw, tx_slot);
        to_words(cw, words);
        if (faulted) begin
          foreach (tx_faults[i])
            if (tx_faults[i].module_index == m && tx_faults[i].after == 0)
              apply_lane_fault(tx_faults[i], words, tx_slot);
          foreach (tx_faults[i])
            if (tx_faults[i].module_index == m && tx_faults[i].after == 0) begin
              if (!predict(words, tx_slot))
                spoilt = 1;
              break;
            end
        end
        for (int c = 0; c < 4; c++)
          tx_words[m][c] = words[c];
      end
      if (ack_check && !spoilt) begin
        ack_sent_at.push_back(cycle);
        ack_sent.push_back(h.ack_seq);
      end
      if (what == SEND_NEW) begin
        for (int i = tx_faults.size() - 1; i >= 0; i--) begin
          if (tx_faults[i].after == 0)
            tx_faults.delete(i);
          else
            tx_faults[i].after--;
        end
      end
    endfunction

    // receive

    function int marker_lanes(int c);
      int count;
      count = 0;
      for (int m = 0; m < 4; m++)
        for (int l = 0; l < 16; l++)
          if (rx_words[m][c][16 * l +: 16] == MARKER)
            count++;
      return count;
    endfunction

    // training fields from the first lane that carries a consistent codeword
    function bit training_fields(output byte_t slot, output train_flags_t flags);
      bit [15:0] w1, w2, w3;
      for (int m = 0; m < 4; m++)
        for (int l = 0; l < 16; l++) begin
          w1 = rx_words[m][1][16 * l +: 16];
          w2 = rx_words[m][2][16 * l +: 16];
          w3 = rx_words[m][3][16 * l +: 16];
          if (rx_words[m][0][16 * l +: 16] == MARKER && w1[15:8] == 0 && w3[15:8] == 0
              && w3[7:0] == ~w1[7:0] && w2[15:3] == 0) begin
            slot = w1[7:0];
            flags = w2[2:0];
            return 1;
          end
        end
      return 0;
    endfunction

    function void take_training(train_flags_t flags);
      peer_locked = flags.locked;
      if (!flags.kept)
        peer_lost_state();
      if (flags.data_next) begin
        rx_data = 1;
        if (checks_on && dut_loss_allowed && (loss_epoch != current_epoch || state_losses == 0))
          check(0, "dut sent kept=1 in its first training after a core reset");
        dut_loss_allowed = 0;
      end
    endfunction

    function void search(input word_t in [4]);
      byte_t slot;
      train_flags_t flags;

      for (int m = 0; m < 4; m++)
        rx_words[m][rx_count] = in[m];
      if (rx_count == 0) begin
        if (marker_lanes(0) >= 32)
          rx_count = 1;
        return;
      end
      rx_count++;
      if (rx_count < 4)
        return;
      rx_count = 0;
      if (marker_lanes(0) >= 32 && training_fields(slot, flags)) begin
        if (search_hits != 0 && slot == byte_t'(search_slot + 1))
          search_hits++;
        else
          search_hits = 1;
        search_slot = slot;
        if (search_hits >= 2) begin
          rx_locked = 1;
          rx_slot = slot + 1;
          take_training(flags);
        end
      end else begin
        search_hits = 0;
      end
    endfunction

    function void lose_lock_check();
      for (int m = 0; m < 4; m++)
        if (bad_run[m] >= int'(loss_limit == 0 ? 1 : loss_limit)) begin
          enter_train($sformatf("module %0d lost lock", m));
          return;
        end
    endfunction

    // a flit never seen before that comes ahead of the replay shows that the previous replay had ended
    function void measure_replay(byte_t seq, longint port_cycle, bit fresh);
      foreach (naks[i])
        if (!naks[i].have_slice && port_cycle > naks[i].sent_cycle + arrive_delay) begin
          if (naks[i].n == seq) begin
            naks[i].have_slice = 1;
            naks[i].t_slice = port_cycle;
          end else if (fresh) begin
            naks[i].fresh_before_replay = 1;
          end
        end
    endfunction

    function void process_slot();
      codeword_t cw [4];
      status_t st [4];
      byte_t slot;
      train_flags_t flags;
      header_t h;
      bit good;
      bit payload_zero;
      rx_action_e action;
      beat_t beats [4];
      flit f;
      bit replayed;
      bit fresh;

      if (marker_lanes(0) >= 32) begin
        if (training_fields(slot, flags) && slot == rx_slot) begin
          for (int m = 0; m < 4; m++)
            bad_run[m] = 0;
          if (rx_data) begin
            rx_trainings_in_data++;
            enter_train("training codeword in the data phase");
            return;
          end
          // the dut fell back to training after it had reported locked, before its data_next
          if (!flags.locked && (state == LS_DATA || state == LS_DATA_NEXT)) begin
            enter_train("dut unlocked while this end sends data");
            return;
          end
          take_training(flags);
        end else begin
          for (int m = 0; m < 4; m++)
            bad_run[m]++;
          lose_lock_check();
        end
        return;
      end

      if (!rx_data) begin
        if (checks_on)
          check(0, "dut sent a data codeword before data_next");
        enter_train("data before data_next");
        return;
      end

      good = 1;
      for (int m = 0; m < 4; m++) begin
        from_words(rx_words[m], cw[m]);
        st[m] = decode(cw[m], rx_slot);
        if (st[m].corrected != 0)
          codewords_corrected++;
        if (st[m].uncorrectable)
          codewords_uncorrectable++;
        if (st[m].crc_error)
          codewords_crc++;
        if (!status_good(st[m]))
          good = 0;
      end

      // armed receive fault: the next good data flit is spoilt on the way, or the next replayed copy that
      // this end would deliver
      h = unpack_header({cw[0][3], cw[0][2], cw[0][1], cw[0][0]});
      if (ack_check && good && h.kind == KIND_DATA)
        check_ack_floor(h.seq, rx_port_cycle);
      replayed = good && h.kind == KIND_DATA && rx_seen && !seq_ahead(h.seq, rx_highest);
      fresh = good && h.kind == KIND_DATA && !replayed;
      if (fresh)
        rx_highest = h.seq;
      if (good && h.kind == KIND_DATA)
        rx_seen = 1;
      if (good && h.kind == KIND_DATA && rx_faults.size() != 0
          && (!rx_faults[0].replay_only || (replayed && link.gap == GAP_OPEN && h.seq == link.expected))) begin
        fault_t f0;
        f0 = rx_faults.pop_front();
        rx_fault_seq = h.seq;
        rx_fault_replayed = replayed;
        measure_replay(h.seq, rx_port_cycle, fresh);
        for (int i = 0; i < 3; i++)
          cw[f0.module_index][30 * f0.beat + 9 * i + 1] = cw[f0.module_index][30 * f0.beat + 9 * i + 1] ^ byte_t'(8'h11 << i);
        if (f0.kind == FAULT_UNCORRECTABLE)
          cw[f0.module_index][30 * f0.beat + 28] = cw[f0.module_index][30 * f0.beat + 28] ^ 8'h80;
        st[f0.module_index] = decode(cw[f0.module_index], rx_slot);
        good = status_good(st[f0.module_index]);
        if (good)
          check(0, "armed receive fault did not spoil the flit");
      end

      for (int m = 0; m < 4; m++)
        bad_run[m] = status_good(st[m]) ? 0 : bad_run[m] + 1;

      if (good && (h.kind == 2 || h.kind == 3)) begin
        check(0, $sformatf("dut sent header kind %0d", h.kind));
        good = 0;
      end

      if (!good) begin
        rx_flits_bad++;
        link.rx_bad();
        lose_lock_check();
        return;
      end

      rx_flits_good++;
      if (h.reserved_low != 0 || h.reserved_high != 0)
        check(0, $sformatf("reserved header bits set: %h", h));
      if (h.kind == KIND_IDLE) begin
        payload_zero = (h.seq == 0);
        for (int m = 0; m < 4; m++)
          for (int b = (m == 0 ? 4 : 0); b < 120; b++)
            if (cw[m][b] != 0)
              payload_zero = 0;
        if (!payload_zero)
          check(0, "idle flit with nonzero payload or seq");
      end
      if (h.nak) begin
        rx_naks++;
        if (h.hold)
          rx_hold_naks++;
      end
      if (h.hold)
        rx_hold_headers++;

      if (h.kind == KIND_DATA) begin
        measure_replay(h.seq, rx_port_cycle, fresh);
        if (seq_ahead(h.seq, link.expected) && byte_t'(h.seq - link.expected) >= WINDOW)
          check(0, $sformatf("dut sent seq %0d with %0d acknowledged, beyond its window of 64", h.seq,
                             link.expected));
      end

      if (refuse && h.kind == KIND_DATA && h.seq == link.expected) begin
        // pretends the flit was bad, so the dut's timer has to act
        header_t acks_only;
        acks_only = h;
        acks_only.kind = KIND_IDLE;
        void'(link.rx_good(acks_only, 1));
        link.rx_bad();
        return;
      end

      action = link.rx_good(h, sink_credit());
      if (link.protocol_errors != 0) begin
        if (checks_on)
          check(0, $sformatf("dut header: %s", link.last_error));
        link.protocol_errors = 0;
      end

      if (action == RX_DELIVER) begin
        rx_delivered++;
        for (int m = 0; m < 4; m++)
          slices_flit(cw[m], m, beats);
        beats[0][31:0] = 0;
        deliver(beats, h);
      end
      lose_lock_check();
    endfunction

    function void rx_cycle(input word_t in [4], input longint port_cycle);
      if (!rx_locked) begin
        search(in);
        return;
      end
      for (int m = 0; m < 4; m++)
        rx_words[m][rx_count] = in[m];
      if (rx_count == 0)
        rx_port_cycle = port_cycle;
      rx_count++;
      if (rx_count == 4) begin
        rx_count = 0;
        process_slot();
        rx_slot++;
      end
    endfunction

    // one core cycle: receive what the channel gives, then send
    function void step(longint now, input word_t in [4], input longint port_cycle, output word_t out [4]);
      cycle = now;
      rx_cycle(in, port_cycle);
      link.tick(state == LS_DATA);
      if (sink_credit())
        link.rx_credit();
      if (link.retrain_request && state == LS_DATA)
        enter_train("replay limit");
      if (tx_phase == 0)
        build_slot();
      for (int m = 0; m < 4; m++)
        out[m] = tx_words[m][tx_phase];
      tx_phase++;
      if (tx_phase == 4) begin
        tx_phase = 0;
        tx_slot++;
      end
    endfunction
  endclass

endpackage
