-- ============================================================================
-- transport.m : sender, lossy network and peer for one node
-- ============================================================================

const
  SEQ_MOD         : 16;
  SEQ_HALF        : 8;
  SEQ_START       : 14;
  WINDOW          : 3;
  MAX_COUNT       : 2;
  IDS             : 2;
  SENDS           : 3;
  BITMAP          : 1;
  DATA_CAPACITY   : 2;
  ACK_CAPACITY    : 2;
  FIRST_SEQ_RULE  : true;
  RENAME_ON_DUPLICATE : true;
  RETRANSMIT_BELOW_ACKED : true;

type
  seq_t      : 0..SEQ_MOD-1;
  id_t       : 0..IDS-1;
  count_t    : 1..MAX_COUNT;
  total_t    : 0..MAX_COUNT;
  index_t    : 0..MAX_COUNT-1;
  instance_t : 0..SENDS-1;
  sent_t     : 0..SENDS;
  absolute_t : 0..SENDS*MAX_COUNT;
  offset_t   : 1..BITMAP;
  data_slot_t : 1..DATA_CAPACITY;
  ack_slot_t  : 1..ACK_CAPACITY;

  entry_t : record
    valid    : boolean;
    count    : count_t;
    total    : total_t;
    first    : seq_t;
    instance : instance_t;
  end;

  data_t : record
    present : boolean;
    seq   : seq_t;
    id    : id_t;
    index : index_t;
  end;

  ack_t : record
    present : boolean;
    id    : id_t;
    cum   : seq_t;
    total : total_t;
  end;

  held_t : record
    present : boolean;
    id      : id_t;
    index   : index_t;
  end;

  message_t : record
    id    : id_t;
    first : absolute_t;
    count : count_t;
    live  : boolean;
  end;

var
  -- sender context and message table
  send_seq  : seq_t;
  acked_seq : seq_t;
  table     : array [id_t] of entry_t;

  -- network
  data_net : array [data_slot_t] of data_t;
  ack_net  : array [ack_slot_t] of ack_t;

  -- peer context
  expected   : seq_t;
  bitmap     : array [offset_t] of held_t;
  peer_total : array [id_t] of total_t;
  peer_named : array [id_t] of boolean;

  -- ghost history
  sent          : sent_t;
  send_absolute : absolute_t;
  expected_absolute : absolute_t;
  messages      : array [instance_t] of message_t;
  stale_total_refused : boolean;

-- ============================================================================
-- Serial arithmetic
-- ============================================================================

function distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function plus(a : seq_t; b : 0..SEQ_MOD) : seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function reaches(a : seq_t; b : seq_t) : boolean;
begin
  return distance(a, b) < SEQ_HALF;
end;

function absolute_of(a : seq_t) : absolute_t;
begin
  return send_absolute - distance(send_seq, a);
end;

function outstanding() : seq_t;
begin
  return distance(send_seq, acked_seq);
end;

-- ============================================================================
-- Network slots
-- ============================================================================

-- Slots are kept packed and sorted so that one set of packets in flight is
-- one state, whatever order it arrived in.

function data_key(packet : data_t) : 0..255;
begin
  if !packet.present then
    return 255;
  endif;
  return (packet.seq * IDS + packet.id) * MAX_COUNT + packet.index;
end;

function ack_key(ack : ack_t) : 0..255;
begin
  if !ack.present then
    return 255;
  endif;
  return (ack.id * SEQ_MOD + ack.cum) * (MAX_COUNT + 1) + ack.total;
end;

procedure sort_data();
var
  swap : data_t;
begin
  for pass : data_slot_t do
    for s : data_slot_t do
      if s < DATA_CAPACITY then
        if data_key(data_net[s]) > data_key(data_net[s + 1]) then
          swap := data_net[s];
          data_net[s] := data_net[s + 1];
          data_net[s + 1] := swap;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure sort_ack();
var
  swap : ack_t;
begin
  for pass : ack_slot_t do
    for s : ack_slot_t do
      if s < ACK_CAPACITY then
        if ack_key(ack_net[s]) > ack_key(ack_net[s + 1]) then
          swap := ack_net[s];
          ack_net[s] := ack_net[s + 1];
          ack_net[s + 1] := swap;
        endif;
      endif;
    endfor;
  endfor;
end;

function data_room() : boolean;
begin
  return !data_net[DATA_CAPACITY].present;
end;

function ack_room() : boolean;
begin
  return !ack_net[ACK_CAPACITY].present;
end;

procedure add_data(packet : data_t);
begin
  data_net[DATA_CAPACITY] := packet;
  data_net[DATA_CAPACITY].present := true;
  sort_data();
end;

procedure add_ack(ack : ack_t);
begin
  ack_net[ACK_CAPACITY] := ack;
  ack_net[ACK_CAPACITY].present := true;
  sort_ack();
end;

procedure remove_data(s : data_slot_t);
begin
  data_net[s].present := false;
  undefine data_net[s].seq;
  undefine data_net[s].id;
  undefine data_net[s].index;
  sort_data();
end;

procedure remove_ack(s : ack_slot_t);
begin
  ack_net[s].present := false;
  undefine ack_net[s].id;
  undefine ack_net[s].cum;
  undefine ack_net[s].total;
  sort_ack();
end;

-- ============================================================================
-- Peer helpers
-- ============================================================================

function owner(position : absolute_t) : instance_t;
begin
  for i : instance_t do
    if i < sent & messages[i].first <= position & position < messages[i].first + messages[i].count then
      return i;
    endif;
  endfor;
  error "sequence owned by no message";
end;

procedure deliver_in_order(id : id_t; index : index_t);
var
  i : instance_t;
begin
  i := owner(expected_absolute);
  assert messages[i].id = id & messages[i].first + index = expected_absolute
    "packet delivered out of order";
  peer_total[id] := index + 1;
  expected := plus(expected, 1);
  expected_absolute := expected_absolute + 1;
end;

procedure shift_bitmap();
begin
  for o : offset_t do
    if o < BITMAP then
      bitmap[o] := bitmap[o + 1];
    endif;
  endfor;
  bitmap[BITMAP].present := false;
  undefine bitmap[BITMAP].id;
  undefine bitmap[BITMAP].index;
end;

procedure receive(packet : data_t);
var
  d    : seq_t;
  id   : id_t;
  idx  : index_t;
  more : boolean;
begin
  assert !reaches(packet.seq, send_seq) "DATA for a sequence never sent";
  d := distance(packet.seq, expected);

  if d = 0 then
    deliver_in_order(packet.id, packet.index);
    more := true;
    while more do
      more := bitmap[1].present;
      if more then
        id  := bitmap[1].id;
        idx := bitmap[1].index;
        deliver_in_order(id, idx);
      endif;
      shift_bitmap();
    endwhile;
    peer_named[packet.id] := true;

  elsif d >= SEQ_HALF then
    if RENAME_ON_DUPLICATE then
      peer_named[packet.id] := true;
    endif;

  elsif d <= BITMAP then
    if bitmap[d].present then
      if RENAME_ON_DUPLICATE then
        peer_named[packet.id] := true;
      endif;
    else
      bitmap[d].present := true;
      bitmap[d].id      := packet.id;
      bitmap[d].index   := packet.index;
      peer_named[packet.id] := true;
    endif;
  endif;
end;

-- ============================================================================
-- Sender ACK handling
-- ============================================================================

procedure complete(id : id_t);
var
  i : instance_t;
begin
  i := table[id].instance;
  assert messages[i].live "completion of a message that is not live";
  assert expected_absolute >= messages[i].first + messages[i].count
    "completion of data the peer has not received in order";
  messages[i].live := false;
  table[id].valid := false;
  undefine table[id].count;
  undefine table[id].total;
  undefine table[id].first;
  undefine table[id].instance;
end;

procedure take_ack(ack : ack_t);
var
  applied : boolean;
begin
  assert !reaches(ack.cum, plus(send_seq, 1)) "ACK beyond send_seq";

  if table[ack.id].valid then
    if !reaches(acked_seq, ack.cum) then
      acked_seq := ack.cum;
    endif;

    applied := !FIRST_SEQ_RULE | reaches(ack.cum, plus(table[ack.id].first, ack.total));
    if !applied & ack.total > table[ack.id].total then
      stale_total_refused := true;
    endif;
    if applied & ack.total > table[ack.id].total then
      assert ack.total <= table[ack.id].count "total beyond the packet count";
      table[ack.id].total := ack.total;
    endif;

    if table[ack.id].total >= table[ack.id].count then
      complete(ack.id);
    endif;
  endif;
end;

-- ============================================================================
-- Sender rules
-- ============================================================================

ruleset id : id_t; count : count_t do
  rule "send"
    sent < SENDS & !table[id].valid & outstanding() + count <= WINDOW
  ==>
  begin
    table[id].valid    := true;
    table[id].count    := count;
    table[id].total    := 0;
    table[id].first    := send_seq;
    table[id].instance := sent;
    messages[sent].id    := id;
    messages[sent].first := send_absolute;
    messages[sent].count := count;
    messages[sent].live  := true;
    send_seq      := plus(send_seq, count);
    send_absolute := send_absolute + count;
    sent          := sent + 1;
  end;
end;

ruleset id : id_t; index : index_t do
  rule "transmit"
    table[id].valid & index < table[id].count & data_room()
    & (RETRANSMIT_BELOW_ACKED | reaches(plus(table[id].first, index), acked_seq))
  ==>
  var
    packet : data_t;
  begin
    packet.seq   := plus(table[id].first, index);
    packet.id    := id;
    packet.index := index;
    add_data(packet);
  end;
end;

-- ============================================================================
-- Network rules
-- ============================================================================

ruleset s : data_slot_t do
  rule "deliver DATA"
    data_net[s].present
  ==>
  var
    packet : data_t;
  begin
    packet := data_net[s];
    remove_data(s);
    receive(packet);
  end;

  rule "lose DATA"
    data_net[s].present
  ==>
  begin
    remove_data(s);
  end;

  rule "duplicate DATA"
    data_net[s].present & data_room()
  ==>
  begin
    add_data(data_net[s]);
  end;
end;

ruleset s : ack_slot_t do
  rule "deliver ACK"
    ack_net[s].present
  ==>
  var
    ack : ack_t;
  begin
    ack := ack_net[s];
    remove_ack(s);
    take_ack(ack);
  end;

  rule "lose ACK"
    ack_net[s].present
  ==>
  begin
    remove_ack(s);
  end;

  rule "duplicate ACK"
    ack_net[s].present & ack_room()
  ==>
  begin
    add_ack(ack_net[s]);
  end;
end;

-- ============================================================================
-- Peer rules
-- ============================================================================

-- Each ACK op is its own packet here, so the network may also split and
-- reorder the ops of one ack packet, which the parser contract rules out.
ruleset id : id_t do
  rule "peer ACK"
    peer_named[id] & ack_room()
  ==>
  var
    ack : ack_t;
  begin
    ack.id    := id;
    ack.cum   := expected;
    ack.total := peer_total[id];
    add_ack(ack);
    peer_named[id] := false;
  end;
end;

rule "idle"
  sent = SENDS & forall id : id_t do !table[id].valid endforall
  & !data_net[1].present & !ack_net[1].present
==>
begin
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  send_seq  := SEQ_START;
  acked_seq := SEQ_START;
  for id : id_t do
    table[id].valid := false;
    undefine table[id].count;
    undefine table[id].total;
    undefine table[id].first;
    undefine table[id].instance;
    peer_total[id] := 0;
    peer_named[id] := false;
  endfor;

  for s : data_slot_t do
    data_net[s].present := false;
    undefine data_net[s].seq;
    undefine data_net[s].id;
    undefine data_net[s].index;
  endfor;
  for s : ack_slot_t do
    ack_net[s].present := false;
    undefine ack_net[s].id;
    undefine ack_net[s].cum;
    undefine ack_net[s].total;
  endfor;

  expected := SEQ_START;
  for o : offset_t do
    bitmap[o].present := false;
    undefine bitmap[o].id;
    undefine bitmap[o].index;
  endfor;

  sent              := 0;
  send_absolute     := 0;
  expected_absolute := 0;
  undefine messages;
  stale_total_refused := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ID owned by one live message"
  forall i : instance_t do forall j : instance_t do
    (i < sent & j < sent & i != j & messages[i].live & messages[j].live) -> messages[i].id != messages[j].id
  endforall endforall;

invariant "table matches live messages"
  forall i : instance_t do
    (i < sent & messages[i].live) ->
      (table[messages[i].id].valid & table[messages[i].id].instance = i)
  endforall;

invariant "sequence order"
  absolute_of(acked_seq) <= expected_absolute & expected_absolute <= send_absolute
  & distance(send_seq, acked_seq) <= WINDOW;

invariant "total within delivered data"
  forall id : id_t do
    (table[id].valid & table[id].total > 0) ->
      (messages[table[id].instance].first + table[id].total <= expected_absolute)
  endforall;

cover "stale total refused"
  stale_total_refused;

liveness "every message completes"
  sent = SENDS & forall id : id_t do !table[id].valid endforall;
