const
  broken_wait_kept   : false;
  broken_loss_always : false;
  broken_kept_late   : false;
  broken_kept_fresh  : false;
  broken_one_lane    : false;
  broken_keep_e      : false;
  plan_search_at_reset : false;

  window   : 2;
  modulus  : 4;
  depth    : 2;
  flits_ab : 2;
  flits_ba : 0;
  resets   : 2;
  faults   : 1;
  retrains : 1;

  flits_max : (flits_ab > flits_ba) ? flits_ab : flits_ba;

type
  end_t : 0..1;
  seq_t : 0..modulus-1;
  offset_t : 0..window;
  flit_t : 0..flits_max-1;
  count_t : 0..flits_max;
  link_t : enum { train, aligned, data_next, data };
  kind_t : enum { cw_train, cw_data, cw_idle, cw_bad, cw_zero };

  -- training codewords use locked, kept and next, flits the rest
  codeword_t : record
    kind : kind_t;
    locked : boolean;
    kept : boolean;
    next : boolean;
    seq : seq_t;
    id : flit_t;
    ack : seq_t;
    nak : boolean;
  end;

  end_state_t : record
    link : link_t;
    found : boolean;
    rx_data : boolean;
    peer_locked : boolean;
    kept : boolean;
    loss_taken : boolean;
    zeros : boolean;
    held : boolean;

    -- sender
    a : seq_t;
    out : offset_t;
    replay : offset_t;
    start : seq_t;
    by_nak : boolean;
    buffer : array [0..window-1] of flit_t;
    taken : count_t;

    -- receiver
    e : seq_t;
    nak_sent : boolean;
    pending : boolean;
    dirty : boolean;
  end;

var
  node : array [end_t] of end_state_t;

  -- wire[x] runs from end x to its partner
  wire : array [end_t] of array [0..depth-1] of codeword_t;
  wire_n : array [end_t] of 0..depth;

  -- flits from end x taken from id kept_from[x] on must reach the partner
  kept_from : array [end_t] of count_t;
  delivered : array [end_t] of array [flit_t] of boolean;
  after : array [end_t] of count_t;
  loss_due : array [end_t] of 0..resets+1;

  reset_count : 0..resets;
  fault_count : 0..faults;
  retrain_count : 0..retrains;

function partner(x : end_t) : end_t;
begin
  return 1 - x;
end;

function flits(x : end_t) : count_t;
begin
  return (x = 0) ? flits_ab : flits_ba;
end;

function inc(n : seq_t; d : 0..modulus) : seq_t;
begin
  return (n + d) % modulus;
end;

function dist(first : seq_t; last : seq_t) : 0..modulus-1;
begin
  return (last + modulus - first) % modulus;
end;

function replay_running(x : end_t) : boolean;
begin
  return node[x].replay < node[x].out;
end;

function in_buffer(x : end_t; id : flit_t) : boolean;
begin
  for i : 0..window-1 do
    if i < node[x].out then
      if node[x].buffer[(node[x].a + i) % window] = id then
        return true;
      end;
    end;
  end;
  return false;
end;

function training(x : end_t; next : boolean) : codeword_t;
var c : codeword_t;
begin
  undefine c;
  c.kind := cw_train;
  c.locked := node[x].link != train;
  c.kept := node[x].kept;
  c.next := next;
  return c;
end;

-- a training codeword like the one before it adds nothing
function repeated(x : end_t; c : codeword_t) : boolean;
begin
  if wire_n[x] = 0 then
    return false;
  end;
  return wire[x][wire_n[x]-1].kind = cw_train & wire[x][wire_n[x]-1].locked = c.locked
    & wire[x][wire_n[x]-1].kept = c.kept & wire[x][wire_n[x]-1].next = c.next;
end;

function done() : boolean;
begin
  for x : end_t do
    if node[x].link != data | !node[x].rx_data | node[x].out != 0 | node[x].taken != flits(x) | wire_n[x] != 0 then
      return false;
    end;
  end;
  return true;
end;

-- channels
procedure push(x : end_t; c : codeword_t);
begin
  wire[x][wire_n[x]] := c;
  wire_n[x] := wire_n[x] + 1;
end;

procedure pop(x : end_t);
begin
  for i : 0..depth-2 do
    wire[x][i] := wire[x][i+1];
  end;
  undefine wire[x][depth-1];
  wire_n[x] := wire_n[x] - 1;
end;

procedure flush(x : end_t);
begin
  undefine wire[x];
  wire_n[x] := 0;
end;

-- x searches again, so the words on their way to it are dropped; a partner whose zeros are
-- dropped here may end its hold-off
procedure drop_words(x : end_t);
var p : end_t;
var zeros_seen : boolean;
begin
  p := partner(x);
  zeros_seen := false;
  for i : 0..depth-1 do
    if i < wire_n[p] then
      if wire[p][i].kind = cw_zero then
        zeros_seen := true;
      end;
    end;
  end;
  if node[p].held & zeros_seen then
    node[p].held := false;
    flush(x);
  end;
  flush(p);
end;

-- sender
procedure stop_replay(x : end_t);
begin
  node[x].replay := node[x].out;
  undefine node[x].start;
  node[x].by_nak := false;
end;

procedure rewind(x : end_t; n : seq_t; by_nak : boolean);
begin
  node[x].replay := dist(node[x].a, n);
  node[x].start := n;
  node[x].by_nak := by_nak;
end;

procedure clear_sender(x : end_t);
begin
  undefine node[x].buffer;
  node[x].a := 0;
  node[x].out := 0;
  stop_replay(x);
end;

procedure clear_receiver(x : end_t);
begin
  node[x].e := 0;
  node[x].nak_sent := false;
  node[x].pending := false;
end;

procedure header(x : end_t; c : codeword_t);
var d : 0..modulus-1;
begin
  d := dist(node[x].a, c.ack);
  assert d <= node[x].out "ack or nak outside the window";

  if d > 0 then
    for i : 0..window-1 do
      if i < d then
        undefine node[x].buffer[(node[x].a + i) % window];
      end;
    end;
    node[x].a := c.ack;
    node[x].out := node[x].out - d;
    if node[x].replay > d then
      node[x].replay := node[x].replay - d;
    else
      node[x].replay := 0;
    end;
    if !replay_running(x) then
      stop_replay(x);
    end;
  end;

  -- a nak for N is an acknowledgement only
  if c.nak & node[x].out > 0 & !(replay_running(x) & node[x].start = c.ack & node[x].by_nak) then
    rewind(x, c.ack, true);
  end;
end;

-- receiver
procedure deliver(x : end_t; id : flit_t);
var p : end_t;
begin
  p := partner(x);
  assert !delivered[p][id] "flit delivered twice";
  assert id >= after[p] "flit delivered out of order";
  if id > kept_from[p] then
    assert delivered[p][id-1] "flit delivered out of order";
  end;
  delivered[p][id] := true;
  after[p] := id + 1;
end;

procedure nak(x : end_t);
begin
  if !node[x].nak_sent then
    node[x].pending := true;
    node[x].nak_sent := true;
  end;
end;

procedure rx_flit(x : end_t; c : codeword_t);
var d : 0..modulus-1;
begin
  if c.kind = cw_data then
    d := dist(node[x].e, c.seq);
    if d = 0 then
      deliver(x, c.id);
      node[x].e := inc(node[x].e, 1);
      node[x].nak_sent := false;
      node[x].pending := false;
      node[x].dirty := true;
    elsif d < modulus / 2 then
      nak(x);
    else
      node[x].dirty := true;
    end;
  end;
  header(x, c);
end;

-- training
procedure retrain(x : end_t);
begin
  node[x].link := train;
  node[x].found := false;
  node[x].rx_data := false;
  node[x].peer_locked := false;
  drop_words(x);
  stop_replay(x);
  node[x].nak_sent := false;
  node[x].pending := false;
  node[x].dirty := false;
end;

procedure take_loss(x : end_t);
begin
  assert loss_due[x] > 0 "loss of state without a partner reset";
  loss_due[x] := loss_due[x] - 1;
  clear_sender(x);
  if !broken_keep_e then
    clear_receiver(x);
  end;
  kept_from[x] := node[x].taken;
end;

procedure read_flags(x : end_t; c : codeword_t);
begin
  node[x].peer_locked := c.locked;
  if !c.kept then
    if node[x].link = aligned then
      if !node[x].loss_taken | broken_loss_always then
        take_loss(x);
      end;
      node[x].loss_taken := true;
      if !broken_kept_fresh then
        node[x].kept := true;
      end;
    end;
  else
    node[x].loss_taken := false;
  end;
  if c.next then
    node[x].rx_data := true;
    if !broken_kept_late then
      node[x].kept := true;
    end;
  end;

  -- the partner fell back before its data_next
  if (node[x].link = data_next | node[x].link = data) & !node[x].rx_data & !c.locked then
    retrain(x);
  end;
end;

procedure receive(x : end_t);
var c : codeword_t;
var p : end_t;
begin
  p := partner(x);
  c := wire[p][0];
  pop(p);

  if c.kind = cw_zero & node[p].held then
    -- the partner's reset has been seen, so its search may start on what follows
    node[p].held := false;
    flush(x);
    if node[x].link != train then
      retrain(x);
    end;
  elsif node[x].held then
    -- search held off after a reset
  elsif node[x].link = train then
    -- searching
    if c.kind = cw_train then
      node[x].found := true;
    end;
  elsif c.kind = cw_zero then
    -- the partner's reset, and a new stream at another slot phase
    retrain(x);
  elsif !node[x].rx_data then
    if c.kind = cw_train then
      read_flags(x, c);
    else
      retrain(x);
    end;
  elsif c.kind = cw_train then
    retrain(x);
  elsif c.kind = cw_bad then
    nak(x);
  else
    rx_flit(x, c);
  end;
end;

procedure core_reset(x : end_t);
var p : end_t;
begin
  p := partner(x);
  node[x].link := train;
  node[x].found := false;
  node[x].rx_data := false;
  node[x].peer_locked := false;
  node[x].kept := false;
  node[x].loss_taken := false;
  node[x].zeros := true;
  -- the first search waits for a round trip, so that nothing the partner sent before it read
  -- the zeros is ever used
  node[x].held := !plan_search_at_reset;
  node[p].held := false;
  clear_sender(x);
  clear_receiver(x);
  node[x].dirty := false;
  drop_words(x);

  kept_from[x] := node[x].taken;
  kept_from[p] := node[p].taken;
  undefine delivered[p];
  for i : flit_t do
    delivered[p][i] := false;
  end;
  after[p] := 0;
  if loss_due[p] <= resets then
    loss_due[p] := loss_due[p] + 1;
  end;
  loss_due[x] := node[p].kept ? 0 : 1;
end;

startstate
begin
  undefine node;
  undefine wire;
  for x : end_t do
    node[x].taken := 0;
    node[x].kept := false;
    loss_due[x] := 0;
    wire_n[x] := 0;
  end;
  for x : end_t do
    core_reset(x);
  end;
  for x : end_t do
    node[x].zeros := false;
    node[x].held := false;
    loss_due[x] := 1;
  end;
  reset_count := 0;
  fault_count := 0;
  retrain_count := 0;
end;

ruleset x : end_t do
  rule "send training codeword"
    (node[x].link = train | node[x].link = aligned) & !node[x].zeros & wire_n[x] < depth
    & !repeated(x, training(x, false))
  ==>
  begin
    push(x, training(x, false));
  end;

  rule "send zeros after reset"
    node[x].zeros & wire_n[x] < depth
  ==>
  var c : codeword_t;
  begin
    undefine c;
    c.kind := cw_zero;
    push(x, c);
    node[x].zeros := false;
  end;

  rule "read side starts"
    node[x].link = train & node[x].found
  ==>
  begin
    node[x].link := aligned;
  end;

  rule "step to data_next"
    node[x].link = aligned & node[x].peer_locked & (node[x].kept | broken_wait_kept)
  ==>
  begin
    node[x].link := data_next;
  end;

  -- the sender resumes from A, which a loss in this training has set to N
  rule "send data_next"
    node[x].link = data_next & !node[x].zeros & wire_n[x] < depth
  ==>
  begin
    push(x, training(x, true));
    node[x].link := data;
    if node[x].out > 0 then
      rewind(x, node[x].a, false);
    end;
  end;

  rule "send new flit"
    node[x].link = data & !replay_running(x) & node[x].out < window & node[x].taken < flits(x) & wire_n[x] < depth
  ==>
  var c : codeword_t;
  begin
    undefine c;
    c.kind := cw_data;
    c.seq := inc(node[x].a, node[x].out);
    c.id := node[x].taken;
    c.ack := node[x].e;
    c.nak := node[x].pending;
    node[x].buffer[c.seq % window] := c.id;
    node[x].taken := node[x].taken + 1;
    node[x].out := node[x].out + 1;
    node[x].replay := node[x].out;
    node[x].pending := false;
    node[x].dirty := false;
    push(x, c);
  end;

  rule "send replayed flit"
    node[x].link = data & replay_running(x) & wire_n[x] < depth
  ==>
  var c : codeword_t;
  begin
    undefine c;
    c.kind := cw_data;
    c.seq := inc(node[x].a, node[x].replay);
    c.id := node[x].buffer[c.seq % window];
    c.ack := node[x].e;
    c.nak := node[x].pending;
    node[x].replay := node[x].replay + 1;
    if !replay_running(x) then
      stop_replay(x);
    end;
    node[x].pending := false;
    node[x].dirty := false;
    push(x, c);
  end;

  -- idle flits go out in every empty slot, which only matters for a header to send or a
  -- partner that is not in its data phase
  rule "send idle flit"
    node[x].link = data & wire_n[x] < depth
    & (node[x].pending | node[x].dirty | (!node[partner(x)].rx_data & wire_n[x] = 0))
  ==>
  var c : codeword_t;
  begin
    undefine c;
    c.kind := cw_idle;
    c.ack := node[x].e;
    c.nak := node[x].pending;
    node[x].pending := false;
    node[x].dirty := false;
    push(x, c);
  end;

  -- the timer runs far longer than the round trip, so it fires only on a quiet link
  rule "replay timer"
    node[x].link = data & node[x].out > 0 & !replay_running(x) & wire_n[x] = 0 & wire_n[partner(x)] = 0
      & !node[partner(x)].pending & !node[partner(x)].dirty
  ==>
  begin
    rewind(x, node[x].a, false);
  end;

  rule "read codeword"
    wire_n[partner(x)] > 0
  ==>
  begin
    receive(x);
  end;

  rule "core reset"
    reset_count < resets
  ==>
  begin
    reset_count := reset_count + 1;
    core_reset(x);
  end;

  rule "retrain requested"
    retrain_count < retrains
  ==>
  begin
    retrain_count := retrain_count + 1;
    retrain(x);
  end;

  -- a flipped bit makes a training codeword's lanes disagree
  ruleset i : 0..depth-1 do
    rule "codeword corrupted"
      i < wire_n[x] & fault_count < faults & wire[x][i].kind != cw_bad & wire[x][i].kind != cw_zero
      & !(broken_one_lane & wire[x][i].kind = cw_train)
    ==>
    begin
      fault_count := fault_count + 1;
      undefine wire[x][i];
      wire[x][i].kind := cw_bad;
    end;

    ruleset bit : 0..2 do
      rule "flag taken from one lane"
        broken_one_lane & i < wire_n[x] & fault_count < faults & wire[x][i].kind = cw_train
      ==>
      begin
        fault_count := fault_count + 1;
        if bit = 0 then
          wire[x][i].locked := !wire[x][i].locked;
        elsif bit = 1 then
          wire[x][i].kept := !wire[x][i].kept;
        else
          wire[x][i].next := !wire[x][i].next;
        end;
      end;
    end;
  end;
end;

rule "link up and quiet"
  done()
==>
begin
end;

-- properties
invariant "flit taken after a reset lost"
  forall x : end_t do
    forall id : flit_t do
      (id >= kept_from[x] & id < node[x].taken) -> (delivered[x][id] | in_buffer(x, id))
    end
  end;

invariant "fresh end has sent or delivered a flit"
  forall x : end_t do
    node[x].kept | (node[x].a = 0 & node[x].out = 0 & node[x].e = 0)
  end;

liveness "both ends reach data with every flit acknowledged"
  done();
