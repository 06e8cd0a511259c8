const
  broken_fast_read     : false;
  broken_acks_stored   : false;
  broken_window        : false;
  broken_credit_replay : false;
  broken_extra_stages  : 0;
  broken_free_late     : false;
  plan_fabric_delay    : false;

  window       : 4;
  modulus      : 8;
  -- latest first beat after a credit pulse (4 loses slots)
  fabric_delay : plan_fabric_delay ? 4 : 3;
  trainings    : 1;
  acks         : 4;
  planned_phase : 2;
  only_phase    : 4;

type
  seq_t : 0..modulus-1;
  out_t : 0..window+1;
  ack_t : 0..acks-1;
  phase_t : 0..3;
  beat_n : 0..3;
  slot_kind : enum { s_none, s_train, s_replay, s_new, s_idle };
  header_kind : enum { h_none, h_ack, h_nak, h_nak_hold };

  header_t : record
    kind : header_kind;
    num : seq_t;
  end;

  slot_t : record
    kind : slot_kind;
    seq : seq_t;
    entry : 0..1;
    e_choice : ack_t;
  end;

  beat_t : record
    kind : slot_kind;
    first : boolean;
    seq : seq_t;
    e_choice : ack_t;
    ack : ack_t;
  end;

var
  phase : phase_t;
  rx_phase : phase_t;
  training : boolean;
  train_left : 0..trainings;
  started : boolean;

  -- sender
  tx_a : seq_t;
  tx_out : out_t;
  tx_replay : out_t;
  tx_start : seq_t;
  tx_by_nak : boolean;

  -- header path, cycles 0 to 2
  hdr : array [0..4] of header_t;

  -- slot in the sram window and the stages after it
  slot : slot_t;
  rd : beat_t;
  sl : beat_t;
  pt : beat_t;
  fast_read : 0..4;
  stored_ack : array [0..window-1] of ack_t;

  -- own receiver, for the acknowledgement fields
  rx_e : ack_t;

  -- fabric transmit buffer
  fill : array [0..1] of 0..4;
  drain : array [0..1] of 0..4;
  write_entry : 0..1;
  read_entry : 0..1;
  pulse : boolean;
  reset_credits : 0..2;
  fab_credit : 0..3;
  age : array [0..1] of 0..fabric_delay;
  fab_beat : 0..4;

  -- nak to replay measurement
  measuring : boolean;
  lat : 0..15;
  meas_seq : seq_t;

function inc(n : seq_t; d : 0..modulus) : seq_t;
begin
  return (n + d) % modulus;
end;

function dist(first : seq_t; last : seq_t) : 0..modulus-1;
begin
  return (last + modulus - first) % modulus;
end;

function compare_stage() : 2..4;
begin
  return 2 + broken_extra_stages;
end;

function beat_index() : beat_n;
begin
  return (phase + 3) % 4;
end;

procedure clear_beat(var b : beat_t);
begin
  b.kind := s_none;
  b.first := false;
  undefine b.seq;
  undefine b.e_choice;
  undefine b.ack;
end;

procedure clear_header(var h : header_t);
begin
  h.kind := h_none;
  undefine h.num;
end;

procedure stop_replay();
begin
  tx_replay := tx_out;
  undefine tx_start;
  tx_by_nak := false;
end;

procedure rewind(n : seq_t; by_nak : boolean);
begin
  tx_replay := dist(tx_a, n);
  tx_start := n;
  tx_by_nak := by_nak;
end;

-- compare stage: acknowledgement first, then the nak
procedure apply_header(h : header_t);
var d : 0..modulus-1;
var ignore : boolean;
begin
  if h.kind != h_none then
    d := dist(tx_a, h.num);
    assert d <= tx_out "ack or nak outside the window";
    if d > 0 then
      tx_a := h.num;
      tx_out := tx_out - d;
      if tx_replay > d then
        tx_replay := tx_replay - d;
      else
        tx_replay := 0;
      end;
      if tx_replay >= tx_out then
        stop_replay();
      end;
    end;

    if h.kind = h_nak | h.kind = h_nak_hold then
      ignore := tx_replay < tx_out & tx_start = h.num & tx_by_nak & h.kind = h_nak;
      if tx_out > 0 & !ignore then
        rewind(h.num, true);
        measuring := true;
        lat := compare_stage() + 1;
        meas_seq := h.num;
        if broken_fast_read then
          fast_read := 4;
        end;
      end;
    end;
  end;
end;

function whole(e : 0..1) : boolean;
begin
  return fill[e] = 4 & drain[e] = 4;
end;

procedure choose(train_sel : boolean);
var k : slot_kind;
begin
  -- training enters and leaves on a slot boundary
  if train_sel & !training then
    training := true;
    train_left := train_left - 1;
    measuring := false;
    undefine meas_seq;
    lat := 0;
    for i : 0..4 do
      clear_header(hdr[i]);
    end;
  elsif train_sel & training then
    training := false;
    if tx_out > 0 then
      rewind(tx_a, false);
    end;
  end;

  slot.e_choice := rx_e;
  if training then
    k := s_train;
  elsif tx_replay < tx_out then
    k := s_replay;
    slot.seq := inc(tx_a, tx_replay);
    tx_replay := tx_replay + 1;
    if tx_replay = tx_out then
      stop_replay();
    end;
  elsif whole(read_entry) & (tx_out < window | (broken_window & tx_out = window)) then
    k := s_new;
    slot.seq := inc(tx_a, tx_out);
    slot.entry := read_entry;
    drain[read_entry] := 0;
    if !broken_free_late then
      fill[read_entry] := 0;
    end;
    read_entry := 1 - read_entry;
    tx_out := tx_out + 1;
    tx_replay := tx_out;
    started := true;
  else
    k := s_idle;
    assert !started | tx_out >= window "idle slot while the fabric keeps up";
  end;
  slot.kind := k;
  if k != s_new then
    undefine slot.entry;
  end;
  if k = s_train | k = s_idle then
    undefine slot.seq;
    undefine slot.e_choice;
  end;

  -- one credit for each flit taken, in the next cycle
  pulse := k = s_new | (broken_credit_replay & k = s_replay);
end;

-- one core cycle
procedure step(hk : header_kind; hn : seq_t; e_next : boolean; fab_go : boolean; train_sel : boolean);
var b : beat_t;
var reading : boolean;
var writing : boolean;
var pulse_now : boolean;
begin
  pulse_now := pulse | reset_credits > 0;
  pulse := false;

  if measuring & lat < 15 then
    lat := lat + 1;
  end;

  -- partition register
  pt := sl;
  if pt.kind = s_replay & pt.first & measuring then
    if pt.seq = meas_seq then
      if rx_phase = planned_phase then
        assert lat = 6 "nak to replay missed 6 cycles at the planned phase";
      else
        assert lat <= 9 "nak to replay took more than 9 cycles";
      end;
      measuring := false;
      undefine meas_seq;
      lat := 0;
    end;
  end;
  if pt.first & (pt.kind = s_replay | pt.kind = s_new) then
    assert dist(pt.e_choice, pt.ack) <= dist(pt.e_choice, rx_e) "replayed flit carries an old acknowledgement";
  end;

  -- slice registers, acknowledgement fields inserted after the buffer
  sl := rd;
  if sl.first & sl.kind != s_train & !(broken_acks_stored & sl.kind = s_replay) then
    sl.ack := rx_e;
  end;

  -- sram window
  clear_beat(b);
  reading := fast_read > 0;
  writing := false;
  if slot.kind != s_none then
    b.kind := slot.kind;
    b.first := beat_index() = 0;
    if b.first & slot.kind != s_train & slot.kind != s_idle then
      b.seq := slot.seq;
      b.e_choice := slot.e_choice;
    end;
    if slot.kind = s_new then
      writing := true;
      if b.first then
        assert dist(tx_a, slot.seq) < window "buffer entry overwritten before it was acknowledged";
        if broken_acks_stored then
          stored_ack[slot.seq % window] := rx_e;
          b.ack := rx_e;
        end;
      end;
      assert drain[slot.entry] = beat_index() "transmit buffer beat read out of turn";
      drain[slot.entry] := drain[slot.entry] + 1;
      if broken_free_late & drain[slot.entry] = 4 then
        fill[slot.entry] := 0;
      end;
    elsif slot.kind = s_replay then
      reading := true;
      if b.first then
        assert dist(tx_a, slot.seq) < tx_out "replay read of a freed entry";
        if broken_acks_stored then
          b.ack := stored_ack[slot.seq % window];
        end;
      end;
    end;
  end;
  assert !(reading & writing) "sram read and written in one cycle";
  rd := b;
  if fast_read > 0 then
    fast_read := fast_read - 1;
  end;
  if phase = 0 then
    undefine slot;
    slot.kind := s_none;
  end;

  -- compare stage and slot choice
  apply_header(hdr[compare_stage()]);
  if phase = 0 then
    choose(train_sel);
  end;

  -- header path
  for i : 0..3 do
    hdr[4-i] := hdr[3-i];
  end;
  for i : 3..4 do
    if i > compare_stage() then
      clear_header(hdr[i]);
    end;
  end;
  clear_header(hdr[0]);
  if hk != h_none & !training then
    hdr[0].kind := hk;
    hdr[0].num := hn;
  end;
  if e_next & !training then
    rx_e := (rx_e + 1) % acks;
  end;

  -- fabric beat on the port this cycle, seen by the choice from the next cycle
  if fab_beat < 4 then
    assert drain[write_entry] > fab_beat "transmit buffer beat overwritten before it was read";
    assert fill[write_entry] = fab_beat "transmit buffer beat out of order";
    fill[write_entry] := fab_beat + 1;
    if fab_beat = 3 then
      write_entry := 1 - write_entry;
    end;
  end;

  -- credit pulse seen by the fabric
  for i : 0..1 do
    if i < fab_credit & age[i] < fabric_delay - 1 then
      age[i] := age[i] + 1;
    end;
  end;
  if pulse_now then
    assert fab_credit + (fab_beat < 3 ? 1 : 0) + (whole(0) ? 1 : 0) + (whole(1) ? 1 : 0) < 2 "fabric credit over two";
    age[fab_credit] := 0;
    fab_credit := fab_credit + 1;
    if reset_credits > 0 then
      reset_credits := reset_credits - 1;
    end;
  end;

  -- fabric starts or continues a flit
  if fab_beat < 3 then
    fab_beat := fab_beat + 1;
  elsif fab_go then
    assert fill[write_entry] = 0 "flit sent with no free buffer entry";
    fab_credit := fab_credit - 1;
    if fab_credit > 0 then
      age[0] := age[1];
    else
      undefine age[0];
    end;
    undefine age[1];
    fab_beat := 0;
  else
    fab_beat := 4;
  end;

  phase := (phase + 1) % 4;
end;

function header_cycle() : boolean;
begin
  return phase = (rx_phase + 3) % 4 & !training;
end;

ruleset p : phase_t do
  startstate
  begin
    phase := 0;
    rx_phase := p;
    training := false;
    train_left := trainings;
    started := false;

    tx_a := 0;
    tx_out := 0;
    tx_replay := 0;
    undefine tx_start;
    tx_by_nak := false;

    for i : 0..4 do
      clear_header(hdr[i]);
    end;
    undefine slot;
    slot.kind := s_none;
    clear_beat(rd);
    clear_beat(sl);
    clear_beat(pt);
    fast_read := 0;
    for i : 0..window-1 do
      undefine stored_ack[i];
    end;

    rx_e := 0;

    for i : 0..1 do
      fill[i] := 0;
      drain[i] := 4;
    end;
    write_entry := 0;
    read_entry := 0;
    pulse := false;
    reset_credits := 2;
    fab_credit := 0;
    undefine age;
    fab_beat := 4;

    measuring := false;
    lat := 0;
    undefine meas_seq;
  end;
end;

-- a fabric that holds credit may wait, but not past fabric_delay cycles
function fabric_may(go : boolean) : boolean;
var credit : 0..4;
var must : boolean;
begin
  credit := fab_credit + ((pulse | reset_credits > 0) ? 1 : 0);
  must := fab_credit > 0 & age[0] + 1 >= fabric_delay - 1;
  if fab_beat < 3 then
    return !go;
  end;
  if go then
    return credit > 0;
  end;
  return !must;
end;

-- the partner names numbers in order, never behind a header still in the path
function in_order(hn : seq_t) : boolean;
begin
  for i : 1..4 do
    if i <= compare_stage() & hdr[i].kind != h_none then
      if dist(tx_a, hdr[i].num) > dist(tx_a, hn) then
        return false;
      end;
    end;
  end;
  return true;
end;

ruleset hk : header_kind do
  ruleset hn : seq_t do
    ruleset e_next : boolean do
      ruleset fab_go : boolean do
        ruleset train_sel : boolean do
          rule "cycle"
            fabric_may(fab_go)
            & (header_cycle() | (hk = h_none & hn = 0 & !e_next))
            & (hk != h_none | hn = 0)
            & (hk = h_none | (dist(tx_a, hn) <= tx_out & in_order(hn)))
            & (hk != h_ack | dist(tx_a, hn) > 0)
            & (!train_sel | (phase = 0 & (training | train_left > 0)))
          ==>
          begin
            step(hk, hn, e_next, fab_go, train_sel);
          end;
        end;
      end;
    end;
  end;
end;

assume "header phase" only_phase > 3 | rx_phase = only_phase;
