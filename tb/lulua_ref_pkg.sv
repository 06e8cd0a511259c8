`timescale 1ns/1ps

package lulua_ref_pkg;

  typedef bit [7:0] byte_t;
  typedef bit [255:0] word_t;
  typedef bit [959:0] beat_t;
  typedef byte_t codeword_t [128];

  localparam bit [15:0] MARKER = 16'hB38F;
  localparam bit [1:0] KIND_IDLE = 2'd0;
  localparam bit [1:0] KIND_DATA = 2'd1;
  localparam int WINDOW = 64;

  typedef struct packed {
    bit [7:0] reserved_high;
    bit [7:0] ack_seq;
    bit [7:0] seq;
    bit [3:0] reserved_low;
    bit       hold;
    bit       nak;
    bit [1:0] kind;
  } header_t;

  typedef struct packed {
    bit [1:0] corrected;
    bit       uncorrectable;
    bit       crc_error;
  } status_t;

  // training word 2 flags
  typedef struct packed {
    bit data_next;
    bit kept;
    bit locked;
  } train_flags_t;

  byte_t gf_exp [512];
  byte_t gf_log [256];
  bit [31:0] crc_table [256];
  byte_t gen [4];
  byte_t mul_gen [4][256];
  byte_t mul_alpha [4][256];

  // field and code tables
  function automatic void init_tables();
    int x;
    bit [31:0] c;
    byte_t g [5];
    x = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = byte_t'(x);
      gf_exp[i + 255] = byte_t'(x);
      gf_log[x] = byte_t'(i);
      x = x << 1;
      if (x & 'h100)
        x = x ^ 'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = 0;

    for (int i = 0; i < 256; i++) begin
      c = 32'(i) << 24;
      for (int k = 0; k < 8; k++)
        c = c[31] ? ((c << 1) ^ 32'h04C11DB7) : (c << 1);
      crc_table[i] = c;
    end

    // g(x) = (x + a^0)(x + a^1)(x + a^2)(x + a^3), g[i] is the coefficient of x^i
    g = '{1, 0, 0, 0, 0};
    for (int r = 0; r < 4; r++) begin
      for (int i = 4; i > 0; i--)
        g[i] = g[i - 1] ^ gf_mul(g[i], gf_exp[r]);
      g[0] = gf_mul(g[0], gf_exp[r]);
    end
    for (int i = 0; i < 4; i++)
      gen[i] = g[i];
    for (int i = 0; i < 4; i++)
      for (int v = 0; v < 256; v++) begin
        mul_gen[i][v] = gf_mul(byte_t'(v), gen[i]);
        mul_alpha[i][v] = gf_mul(byte_t'(v), gf_exp[i]);
      end
  endfunction

  function automatic byte_t gf_mul(byte_t a, byte_t b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
  endfunction

  function automatic byte_t gf_div(byte_t a, byte_t b);
    if (a == 0)
      return 0;
    return gf_exp[int'(gf_log[a]) + 255 - int'(gf_log[b])];
  endfunction

  function automatic byte_t gf_alpha_pow(int e);
    e = e % 255;
    if (e < 0)
      e = e + 255;
    return gf_exp[e];
  endfunction

  // crc over bytes 0 to 119, seeded with the slot
  function automatic bit [31:0] crc32(input codeword_t cw, input byte_t slot);
    bit [31:0] c;
    c = 32'hFFFF_FFFF ^ {24'd0, slot};
    for (int b = 0; b < 120; b++)
      c = (c << 8) ^ crc_table[c[31:24] ^ cw[b]];
    return c;
  endfunction

  function automatic void rs_parity(inout codeword_t cw);
    byte_t r [4];
    byte_t fb;
    r = '{0, 0, 0, 0};
    for (int b = 0; b < 124; b++) begin
      fb = cw[b] ^ r[3];
      r[3] = r[2] ^ mul_gen[3][fb];
      r[2] = r[1] ^ mul_gen[2][fb];
      r[1] = r[0] ^ mul_gen[1][fb];
      r[0] = mul_gen[0][fb];
    end
    cw[124] = r[3];
    cw[125] = r[2];
    cw[126] = r[1];
    cw[127] = r[0];
  endfunction

  // bytes 0 to 119 in, crc and parity filled in
  function automatic void encode(inout codeword_t cw, input byte_t slot);
    bit [31:0] c;
    c = crc32(cw, slot);
    cw[120] = c[31:24];
    cw[121] = c[23:16];
    cw[122] = c[15:8];
    cw[123] = c[7:0];
    rs_parity(cw);
  endfunction

  function automatic void syndromes(input codeword_t cw, output byte_t s [4]);
    byte_t s0, s1, s2, s3;
    s0 = 0;
    s1 = 0;
    s2 = 0;
    s3 = 0;
    for (int b = 0; b < 128; b++) begin
      s0 = s0 ^ cw[b];
      s1 = mul_alpha[1][s1] ^ cw[b];
      s2 = mul_alpha[2][s2] ^ cw[b];
      s3 = mul_alpha[3][s3] ^ cw[b];
    end
    s = '{s0, s1, s2, s3};
  endfunction

  // corrects cw in place where it can and returns the status
  function automatic status_t decode(inout codeword_t cw, input byte_t slot);
    status_t st;
    byte_t s [4];
    byte_t lambda [5];
    byte_t prev [5];
    byte_t tmp [5];
    byte_t omega [4];
    byte_t d, b_disc, coef, x_inv, value, deriv, num;
    int len, shift, degree, found;
    int where [2];
    bit [31:0] c;

    st = '0;
    syndromes(cw, s);

    if ((s[0] | s[1] | s[2] | s[3]) != 0) begin
      // berlekamp-massey
      lambda = '{1, 0, 0, 0, 0};
      prev = '{1, 0, 0, 0, 0};
      len = 0;
      shift = 1;
      b_disc = 1;
      for (int n = 0; n < 4; n++) begin
        d = s[n];
        for (int i = 1; i <= len; i++)
          d = d ^ gf_mul(lambda[i], s[n - i]);
        if (d == 0) begin
          shift++;
        end else begin
          coef = gf_div(d, b_disc);
          tmp = lambda;
          for (int i = 0; i + shift <= 4; i++)
            lambda[i + shift] = lambda[i + shift] ^ gf_mul(coef, prev[i]);
          if (2 * len <= n) begin
            len = n + 1 - len;
            prev = tmp;
            b_disc = d;
            shift = 1;
          end else begin
            shift++;
          end
        end
      end

      degree = 0;
      for (int i = 1; i <= 4; i++)
        if (lambda[i] != 0)
          degree = i;

      if (len > 2 || degree > 2) begin
        st.uncorrectable = 1;
      end else begin
        // chien search over the 128 sent positions
        found = 0;
        for (int b = 0; b < 128; b++) begin
          x_inv = gf_alpha_pow(-(127 - b));
          value = lambda[0] ^ gf_mul(lambda[1], x_inv) ^ gf_mul(lambda[2], gf_mul(x_inv, x_inv));
          if (value == 0) begin
            if (found < 2)
              where[found] = b;
            found++;
          end
        end
        if (found != degree) begin
          st.uncorrectable = 1;
        end else begin
          // forney, first root alpha^0
          for (int i = 0; i < 4; i++) begin
            omega[i] = 0;
            for (int k = 0; k <= i; k++)
              omega[i] = omega[i] ^ gf_mul(s[k], lambda[i - k]);
          end
          for (int e = 0; e < found; e++) begin
            x_inv = gf_alpha_pow(-(127 - where[e]));
            num = omega[0] ^ gf_mul(omega[1], x_inv) ^ gf_mul(omega[2], gf_mul(x_inv, x_inv))
                ^ gf_mul(omega[3], gf_mul(x_inv, gf_mul(x_inv, x_inv)));
            deriv = lambda[1];
            value = gf_mul(gf_alpha_pow(127 - where[e]), gf_div(num, deriv));
            cw[where[e]] = cw[where[e]] ^ value;
          end
          st.corrected = 2'(found);
        end
      end
    end

    c = crc32(cw, slot);
    st.crc_error = (c != {cw[120], cw[121], cw[122], cw[123]});
    return st;
  endfunction

  function automatic bit status_good(status_t st);
    return !st.uncorrectable && !st.crc_error;
  endfunction

  // lane interleave, two lanes per 32-bit piece
  function automatic void to_words(input codeword_t cw, output word_t w [4]);
    int b;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 8; j++) begin
        b = 32 * c + 2 * j;
        w[c][32 * j +: 32] = {cw[b + 17], cw[b + 1], cw[b + 16], cw[b]};
      end
    end
  endfunction

  function automatic void from_words(input word_t w [4], output codeword_t cw);
    bit [31:0] piece;
    int b;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 8; j++) begin
        piece = w[c][32 * j +: 32];
        b = 32 * c + 2 * j;
        cw[b] = piece[7:0];
        cw[b + 16] = piece[15:8];
        cw[b + 1] = piece[23:16];
        cw[b + 17] = piece[31:24];
      end
    end
  endfunction

  function automatic void training_words(input byte_t slot, input train_flags_t flags,
                                         input bit [15:0] lane_en, output word_t w [4]);
    for (int l = 0; l < 16; l++) begin
      if (lane_en[l]) begin
        w[0][16 * l +: 16] = MARKER;
        w[1][16 * l +: 16] = {8'h00, slot};
        w[2][16 * l +: 16] = {13'd0, flags};
        w[3][16 * l +: 16] = {8'h00, ~slot};
      end else begin
        w[0][16 * l +: 16] = 0;
        w[1][16 * l +: 16] = 0;
        w[2][16 * l +: 16] = 0;
        w[3][16 * l +: 16] = 0;
      end
    end
  endfunction

  // slice m of beat k gives bytes 30k to 30k+29 of codeword m
  function automatic void flit_slices(input beat_t beat [4], input int m, inout codeword_t cw);
    bit [239:0] slice;
    for (int k = 0; k < 4; k++) begin
      slice = beat[k][240 * m +: 240];
      for (int j = 0; j < 30; j++)
        cw[30 * k + j] = slice[8 * j +: 8];
    end
  endfunction

  function automatic void slices_flit(input codeword_t cw, input int m, inout beat_t beat [4]);
    bit [239:0] slice;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 30; j++)
        slice[8 * j +: 8] = cw[30 * k + j];
      beat[k][240 * m +: 240] = slice;
    end
  endfunction

  function automatic bit [31:0] pack_header(header_t h);
    return 32'(h);
  endfunction

  function automatic header_t unpack_header(bit [31:0] bits);
    return header_t'(bits);
  endfunction

  function automatic header_t make_header(bit [1:0] kind, bit nak, bit hold, byte_t seq, byte_t ack_seq);
    header_t h;
    h = '0;
    h.kind = kind;
    h.nak = nak;
    h.hold = hold;
    h.seq = seq;
    h.ack_seq = ack_seq;
    return h;
  endfunction

  // n is ahead of e when (n - e) mod 256 is below 128
  function automatic bit seq_ahead(byte_t n, byte_t e);
    byte_t diff;
    diff = n - e;
    return diff != 0 && diff < 128;
  endfunction

  typedef enum int {GAP_OPEN, GAP_NAK_SENT, GAP_CREDIT} gap_e;
  typedef enum int {SEND_IDLE, SEND_NEW, SEND_REPLAY} send_e;
  typedef enum int {RX_DROP, RX_DELIVER} rx_action_e;

  // replay and acknowledgement rules of one link end, at flit level
  class lulua_link_rules;
    int unsigned replay_timer = 512;
    int unsigned replay_limit = 8;

    // receiver
    byte_t expected = 0;
    gap_e gap = GAP_OPEN;
    bit nak_pending = 0;
    bit nak_hold = 0;

    // sender
    byte_t next_seq = 0;
    byte_t oldest = 0;
    byte_t replay_ptr = 0;
    byte_t replay_from = 0;
    bit replay_active = 0;
    bit replay_by_nak = 0;
    int unsigned timer = 0;
    int unsigned rewinds = 0;
    bit peer_hold = 0;
    bit retrain_request = 0;

    // events
    int unsigned naks_sent = 0;
    int unsigned hold_headers_sent = 0;
    int unsigned rewinds_done = 0;
    int unsigned rewinds_counted = 0;
    int unsigned timer_rewinds = 0;
    int unsigned naks_ignored = 0;
    int unsigned protocol_errors = 0;
    string last_error;

    function new();
      clear();
    endfunction

    function void clear();
      expected = 0;
      gap = GAP_OPEN;
      nak_pending = 0;
      nak_hold = 0;
      next_seq = 0;
      oldest = 0;
      replay_ptr = 0;
      replay_from = 0;
      replay_active = 0;
      replay_by_nak = 0;
      timer = 0;
      rewinds = 0;
      peer_hold = 0;
      retrain_request = 0;
    endfunction

    function byte_t outstanding();
      return next_seq - oldest;
    endfunction

    function void error(string text);
      protocol_errors++;
      last_error = text;
    endfunction

    // receiver

    function void rx_bad();
      if (gap == GAP_OPEN) begin
        nak_pending = 1;
        nak_hold = 0;
        gap = GAP_NAK_SENT;
      end
    endfunction

    // a good flit: its header first, then the flit itself
    function rx_action_e rx_good(header_t h, bit credit);
      if (!in_window(h.ack_seq)) begin
        error($sformatf("ack_seq %0d outside A=%0d N=%0d", h.ack_seq, oldest, next_seq));
      end else begin
        take_ack(h.ack_seq);
        peer_hold = h.nak ? 1'b0 : h.hold;
        if (h.nak)
          take_nak(h.ack_seq, h.hold);
      end

      if (h.kind != KIND_DATA)
        return RX_DROP;
      if (h.seq == expected) begin
        nak_pending = 0;
        if (credit) begin
          expected++;
          gap = GAP_OPEN;
          return RX_DELIVER;
        end
        gap = GAP_CREDIT;
        return RX_DROP;
      end
      if (seq_ahead(h.seq, expected))
        rx_bad();
      return RX_DROP;
    endfunction

    // credit for a whole flit is back
    function void rx_credit();
      if (gap == GAP_CREDIT) begin
        nak_pending = 1;
        nak_hold = 1;
        gap = GAP_NAK_SENT;
      end
    endfunction

    // acknowledgement fields of the next header sent
    function header_t tx_header(bit [1:0] kind, byte_t seq);
      header_t h;
      h = make_header(kind, nak_pending, nak_pending ? nak_hold : (gap == GAP_CREDIT), seq, expected);
      if (nak_pending)
        naks_sent++;
      if (h.hold)
        hold_headers_sent++;
      nak_pending = 0;
      return h;
    endfunction

    // sender

    function bit in_window(byte_t n);
      return byte_t'(n - oldest) <= byte_t'(next_seq - oldest);
    endfunction

    function void take_ack(byte_t a);
      if (a == oldest)
        return;
      oldest = a;
      timer = 0;
      rewinds = 0;
      if (replay_active && !in_window(replay_ptr))
        replay_ptr = oldest;
      if (replay_active && replay_ptr == next_seq)
        replay_active = 0;
    endfunction

    // a counted rewind past the limit retrains instead
    function void rewind(byte_t n, bit counted, bit by_nak);
      if (counted) begin
        if (rewinds + 1 > replay_limit) begin
          retrain_request = 1;
          return;
        end
        rewinds++;
        rewinds_counted++;
      end
      replay_ptr = n;
      replay_from = n;
      replay_by_nak = by_nak;
      replay_active = (n != next_seq);
      timer = 0;
      rewinds_done++;
    endfunction

    function void take_nak(byte_t n, bit hold);
      if (n == next_seq)
        return;
      if (!hold && replay_active && replay_by_nak && replay_from == n) begin
        naks_ignored++;
        return;
      end
      rewind(n, !hold, 1);
    endfunction

    // once a core cycle
    function void tick(bit data_phase);
      if (!data_phase || peer_hold || replay_active || oldest == next_seq) begin
        if (!data_phase || peer_hold)
          timer = 0;
        return;
      end
      timer++;
      if (timer >= replay_timer) begin
        timer = 0;
        timer_rewinds++;
        rewind(oldest, 1, 0);
      end
    endfunction

    function send_e choose(bit source_ready, output byte_t seq);
      seq = 0;
      if (replay_active) begin
        seq = replay_ptr;
        replay_ptr++;
        if (replay_ptr == next_seq)
          replay_active = 0;
        return SEND_REPLAY;
      end
      if (source_ready && outstanding() < WINDOW) begin
        seq = next_seq;
        next_seq++;
        return SEND_NEW;
      end
      return SEND_IDLE;
    endfunction

    // training ends with the replay state kept on both sides
    function void resume();
      replay_ptr = oldest;
      replay_from = oldest;
      replay_by_nak = 0;
      replay_active = (oldest != next_seq);
      peer_hold = 0;
      rewinds = 0;
      timer = 0;
      retrain_request = 0;
      gap = GAP_OPEN;
      nak_pending = 0;
    endfunction

    // a waiting NAK request is dropped when the data phase ends
    function void leave_data();
      nak_pending = 0;
      timer = 0;
    endfunction
  endclass

endpackage
