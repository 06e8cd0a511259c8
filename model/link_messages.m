-- scenario: 0 general, 1 one bad codeword at full rate, 2 fabric stall
const
  scenario : 0;

  broken_nak_every     : false;
  broken_ignore_any    : false;
  broken_timer_hold    : false;
  broken_hold_sticky   : false;
  broken_skip_refused  : false;
  broken_dup_delivered : false;
  broken_one_module    : false;
  broken_window        : false;
  broken_tx_forget     : false;

  window   : 3;
  modulus  : 12;
  limit    : 1;
  ab_depth : 2;
  ba_depth : 2;

  ab_faults : (scenario = 0) ? 2 : ((scenario = 1) ? 1 : 0);
  ba_faults : (scenario = 0) ? 1 : 0;
  retrains  : (scenario = 0) ? 1 : 0;
  timer_on  : scenario != 1;
  credit_always : scenario = 1;
  fault_max : ab_faults + ba_faults;
  rewind_max : fault_max + limit + 2;

type
  seq_t : 0..modulus-1;
  offset_t : 0..window;
  gap_t : enum { gap_open, gap_nak_sent, gap_credit };
  pending_t : enum { pend_none, pend_nak, pend_nak_hold };
  kind_t : enum { k_data, k_bad_header, k_bad_payload };

  flit_t : record
    kind : kind_t;
    seq : seq_t;
    payload : seq_t;
  end;

  header_t : record
    ack : seq_t;
    nak : boolean;
    hold : boolean;
  end;

var
  -- sender
  tx_a : seq_t;
  tx_out : offset_t;
  tx_replay : offset_t;
  tx_start : seq_t;
  tx_by_nak : boolean;
  tx_count : 0..limit+1;
  tx_hold : boolean;
  tx_buffer : array [0..window-1] of seq_t;

  -- receiver
  rx_e : seq_t;
  rx_gap : gap_t;
  rx_pending : pending_t;
  rx_dirty : boolean;
  rx_credit : 0..1;

  -- channels
  ab : array [0..ab_depth-1] of flit_t;
  ab_n : 0..ab_depth;
  ba : array [0..ba_depth-1] of header_t;
  ba_n : 0..ba_depth;

  -- bookkeeping
  delivered : seq_t;
  faults : 0..fault_max;
  fault_ab : 0..ab_faults;
  fault_ba : 0..ba_faults;
  counted : 0..rewind_max;
  limit_retrains : 0..3;
  link_retrains : 0..retrains;
  hit_data : boolean;

function inc(n : seq_t; d : 0..modulus) : seq_t;
begin
  return (n + d) % modulus;
end;

function dist(first : seq_t; last : seq_t) : 0..modulus-1;
begin
  return (last + modulus - first) % modulus;
end;

function tx_n() : seq_t;
begin
  return inc(tx_a, tx_out);
end;

function replay_running() : boolean;
begin
  return tx_replay < tx_out;
end;

function quiet() : boolean;
begin
  return ab_n = 0 & ba_n = 0 & rx_pending = pend_none & !rx_dirty & !(rx_gap = gap_credit & rx_credit > 0);
end;

procedure ab_push(f : flit_t);
begin
  ab[ab_n] := f;
  ab_n := ab_n + 1;
end;

procedure ab_pop();
begin
  for i : 0..ab_depth-2 do
    ab[i] := ab[i+1];
  end;
  undefine ab[ab_depth-1];
  ab_n := ab_n - 1;
end;

procedure ba_pop();
begin
  for i : 0..ba_depth-2 do
    ba[i] := ba[i+1];
  end;
  undefine ba[ba_depth-1];
  ba_n := ba_n - 1;
end;

procedure stop_replay();
begin
  tx_replay := tx_out;
  undefine tx_start;
  tx_by_nak := false;
end;

procedure count_rewind();
begin
  if counted < rewind_max then
    counted := counted + 1;
  end;
end;

procedure retrain();
begin
  for i : 0..ab_depth-1 do
    undefine ab[i];
  end;
  ab_n := 0;
  for i : 0..ba_depth-1 do
    undefine ba[i];
  end;
  ba_n := 0;

  -- sender keeps its window and resumes from A, uncounted
  tx_replay := 0;
  if tx_out = 0 then
    undefine tx_start;
  else
    tx_start := tx_a;
  end;
  tx_by_nak := false;
  tx_count := 0;
  tx_hold := false;
  if broken_tx_forget then
    for i : 0..window-1 do
      undefine tx_buffer[i];
    end;
    tx_a := 0;
    tx_out := 0;
    stop_replay();
  end;

  -- receiver keeps E, drops its gap and any NAK not yet sent
  rx_gap := gap_open;
  rx_pending := pend_none;
  rx_dirty := true;
end;

procedure rewind(n : seq_t; by_nak : boolean; counts : boolean);
begin
  tx_replay := dist(tx_a, n);
  tx_start := n;
  tx_by_nak := by_nak;
  if counts then
    count_rewind();
    if tx_count <= limit then
      tx_count := tx_count + 1;
    end;
    if tx_count > limit then
      if limit_retrains < 3 then
        limit_retrains := limit_retrains + 1;
      end;
      retrain();
    end;
  end;
end;

procedure tx_header(h : header_t);
var d : 0..modulus-1;
var ignore : boolean;
begin
  d := dist(tx_a, h.ack);
  assert d <= tx_out "ack or nak outside the window";

  -- acknowledgement first
  if d > 0 then
    for i : 0..window-1 do
      if i < d then
        undefine tx_buffer[(tx_a + i) % window];
      end;
    end;
    tx_a := h.ack;
    tx_out := tx_out - d;
    if tx_replay > d then
      tx_replay := tx_replay - d;
    else
      tx_replay := 0;
    end;
    if !replay_running() then
      stop_replay();
    end;
    tx_count := 0;
  end;
  -- hold in a nak asks for the replay, it does not say the receiver waits
  tx_hold := h.hold & !h.nak;

  if h.nak then
    -- a nak for N is an acknowledgement only
    if broken_ignore_any then
      ignore := replay_running() & tx_start = h.ack;
    else
      ignore := replay_running() & tx_start = h.ack & tx_by_nak & !h.hold;
    end;
    if tx_out > 0 & !ignore then
      rewind(h.ack, true, !h.hold);
    end;
  end;
end;

procedure rx_deliver(f : flit_t);
begin
  assert f.payload = f.seq "delivered payload differs from the one sent";
  assert dist(f.payload, delivered) = 0 | dist(f.payload, delivered) > window "flit delivered twice";
  assert dist(delivered, f.payload) = 0 "flit delivered out of order";
  delivered := inc(delivered, 1);
end;

procedure rx_nak();
begin
  rx_pending := pend_nak;
  rx_gap := gap_nak_sent;
end;

procedure rx_flit(f : flit_t);
var d : 0..modulus-1;
var g : flit_t;
begin
  if f.kind = k_bad_header | (f.kind = k_bad_payload & !broken_one_module) then
    if rx_gap = gap_open | (broken_nak_every & rx_gap = gap_nak_sent) then
      rx_nak();
    end;
  else
    d := dist(rx_e, f.seq);
    if broken_dup_delivered & d >= modulus / 2 then
      d := 0;
    end;
    if d = 0 & (rx_credit > 0 | credit_always) then
      g := f;
      if f.kind = k_bad_payload then
        g.payload := inc(f.payload, 1);
      end;
      rx_deliver(g);
      if !credit_always then
        rx_credit := 0;
      end;
      rx_e := inc(rx_e, 1);
      rx_gap := gap_open;
      rx_pending := pend_none;
      rx_dirty := true;
    elsif d = 0 then
      rx_gap := gap_credit;
      rx_pending := pend_none;
      rx_dirty := true;
      if broken_skip_refused then
        rx_e := inc(rx_e, 1);
      end;
    elsif d < modulus / 2 then
      if rx_gap = gap_open | (broken_nak_every & rx_gap = gap_nak_sent) then
        rx_nak();
      end;
    else
      rx_dirty := true;
    end;
  end;
end;

startstate
begin
  tx_a := 0;
  tx_out := 0;
  tx_replay := 0;
  undefine tx_start;
  tx_by_nak := false;
  tx_count := 0;
  tx_hold := false;
  for i : 0..window-1 do
    undefine tx_buffer[i];
  end;

  rx_e := 0;
  rx_gap := gap_open;
  rx_pending := pend_none;
  rx_dirty := false;
  rx_credit := 1;

  for i : 0..ab_depth-1 do
    undefine ab[i];
  end;
  ab_n := 0;
  for i : 0..ba_depth-1 do
    undefine ba[i];
  end;
  ba_n := 0;

  delivered := 0;
  faults := 0;
  fault_ab := 0;
  fault_ba := 0;
  counted := 0;
  limit_retrains := 0;
  link_retrains := 0;
  hit_data := false;
end;

-- sender
rule "send replayed flit"
  replay_running() & ab_n < ab_depth
==>
var f : flit_t;
begin
  f.kind := k_data;
  f.seq := inc(tx_a, tx_replay);
  f.payload := tx_buffer[f.seq % window];
  ab_push(f);
  tx_replay := tx_replay + 1;
  if !replay_running() then
    stop_replay();
  end;
end;

rule "send new flit"
  !replay_running() & ab_n < ab_depth & (tx_out < window | (broken_window & tx_out = window))
==>
var f : flit_t;
begin
  f.kind := k_data;
  f.seq := tx_n();
  f.payload := f.seq;
  assert isundefined(tx_buffer[f.seq % window]) "buffer entry reused before it was acknowledged";
  tx_buffer[f.seq % window] := f.payload;
  ab_push(f);
  if tx_out < window then
    tx_out := tx_out + 1;
  end;
  tx_replay := tx_out;
end;

rule "receive header"
  ba_n > 0
==>
var h : header_t;
begin
  h := ba[0];
  ba_pop();
  tx_header(h);
end;

-- the timer runs far longer than the round trip, so it fires only on a quiet link
rule "replay timer"
  timer_on & tx_out > 0 & !replay_running() & quiet() & (!tx_hold | broken_timer_hold)
==>
begin
  rewind(tx_a, false, true);
end;

-- receiver
rule "receive flit"
  ab_n > 0
==>
var f : flit_t;
begin
  f := ab[0];
  ab_pop();
  rx_flit(f);
end;

rule "fabric returns credit"
  !credit_always & rx_credit = 0
==>
begin
  rx_credit := 1;
end;

rule "credit for the refused flit"
  rx_gap = gap_credit & rx_credit > 0
==>
begin
  rx_pending := pend_nak_hold;
  rx_gap := gap_nak_sent;
  rx_dirty := true;
end;

rule "send header"
  (rx_pending != pend_none | rx_dirty) & ba_n < ba_depth
==>
var h : header_t;
begin
  h.ack := rx_e;
  h.nak := rx_pending != pend_none;
  h.hold := rx_pending = pend_nak_hold | rx_gap = gap_credit | (broken_hold_sticky & rx_gap = gap_nak_sent);
  ba[ba_n] := h;
  ba_n := ba_n + 1;
  rx_pending := pend_none;
  rx_dirty := false;
end;

-- channel faults
ruleset i : 0..ab_depth-1 do
  ruleset k : kind_t do
    rule "flit corrupted"
      i < ab_n & k != k_data & ab[i].kind = k_data & fault_ab < ab_faults
    ==>
    begin
      ab[i].kind := k;
      fault_ab := fault_ab + 1;
      faults := faults + 1;
      hit_data := true;
    end;
  end;
end;

rule "idle flit corrupted"
  ab_n < ab_depth & fault_ab < ab_faults
==>
var f : flit_t;
begin
  f.kind := k_bad_header;
  undefine f.seq;
  undefine f.payload;
  ab_push(f);
  fault_ab := fault_ab + 1;
  faults := faults + 1;
end;

-- a lost nak: the next header repeats ack_seq with hold = 0
ruleset i : 0..ba_depth-1 do
  rule "nak lost"
    i < ba_n & ba[i].nak & fault_ba < ba_faults
  ==>
  begin
    ba[i].nak := false;
    ba[i].hold := false;
    fault_ba := fault_ba + 1;
    faults := faults + 1;
  end;
end;

rule "link retrains"
  link_retrains < retrains
==>
begin
  link_retrains := link_retrains + 1;
  retrain();
end;

-- properties
invariant "counted rewinds never outnumber faults"
  scenario != 0 | counted <= faults;

invariant "one bad codeword gives exactly one rewind"
  scenario != 1 | (counted <= 1 & (!(quiet() & tx_out = 0 & hit_data & rx_gap = gap_open) | counted = 1));

invariant "fabric stall never reaches the replay limit"
  scenario != 2 | limit_retrains = 0;

liveness "every flit is acknowledged"
  tx_out = 0 & quiet();
