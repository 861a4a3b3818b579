-- ============================================================================
-- transport.m : sender, lossy network and peer for one node
-- ============================================================================

const
  SEQ_MOD         : 16;
  SEQ_HALF        : 8;
  SEQ_START       : 14;
  WINDOW          : 3;
  MAX_COUNT       : 1;
  IDS             : 2;
  SENDS           : 3;
  BITMAP          : 1;
  DATA_CAPACITY   : 2;
  ACK_CAPACITY    : 1;
  ENTRIES         : 3;
  QUEUE           : 2;
  REPEATED_ENTRIES : true;
  FOREIGN_SENDS   : 1;
  FIRST_SEQ_RULE  : true;
  QUEUE_FIRST_SEQ_RULE : true;
  ADVANCE_ON_STALE : true;
  RENAME_ON_DUPLICATE : true;
  RETRANSMIT_BELOW_ACKED : true;

  -- Covers that a configuration cannot reach are not required of it. Entry 0
  -- is stale only where the peer names a completed message again.
  MULTIPLE        : ENTRIES > 1;
  THREE           : ENTRIES = 3 & (REPEATED_ENTRIES | IDS > 2);
  FOREIGN         : FOREIGN_SENDS > 0;
  STALE_FIRST     : RENAME_ON_DUPLICATE;

type
  seq_t      : 0..SEQ_MOD-1;
  id_t       : 0..IDS-1;
  choice_t   : 0..IDS;
  count_t    : 1..MAX_COUNT;
  total_t    : 0..MAX_COUNT;
  index_t    : 0..MAX_COUNT-1;
  instance_t : 0..SENDS-1;
  sent_t     : 0..SENDS;
  absolute_t : 0..SENDS*MAX_COUNT;
  offset_t   : 1..BITMAP;
  data_slot_t : 1..DATA_CAPACITY;
  ack_slot_t  : 1..ACK_CAPACITY;
  entry_index_t : 0..ENTRIES-1;
  queue_slot_t  : 1..QUEUE;
  queue_fill_t  : 0..QUEUE;
  foreign_sent_t : 0..FOREIGN_SENDS;
  key_t      : 0..65535;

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

  report_t : record
    id    : id_t;
    total : total_t;
  end;

  -- An ACK op: one cumulative sequence, entry 0 and up to two extra entries.
  ack_t : record
    present : boolean;
    cum     : seq_t;
    extra   : 0..ENTRIES-1;
    entry   : array [entry_index_t] of report_t;
  end;

  queued_t : record
    present : boolean;
    id      : id_t;
    total   : total_t;
    cum     : seq_t;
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
  -- sender context, message table and retirement queue
  send_seq  : seq_t;
  acked_seq : seq_t;
  table     : array [id_t] of entry_t;
  foreign   : array [id_t] of boolean;
  queue     : array [queue_slot_t] of queued_t;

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
  foreign_sent  : foreign_sent_t;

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

function data_key(packet : data_t) : key_t;
begin
  if !packet.present then
    return 65535;
  endif;
  return (packet.seq * IDS + packet.id) * MAX_COUNT + packet.index;
end;

function ack_key(ack : ack_t) : key_t;
var
  key : key_t;
begin
  if !ack.present then
    return 65535;
  endif;
  key := ack.cum;
  for e : entry_index_t do
    if e <= ack.extra then
      key := key * (IDS * (MAX_COUNT + 1) + 1) + 1 + ack.entry[e].id * (MAX_COUNT + 1) + ack.entry[e].total;
    else
      key := key * (IDS * (MAX_COUNT + 1) + 1);
    endif;
  endfor;
  return key;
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
  undefine ack_net[s].cum;
  undefine ack_net[s].extra;
  undefine ack_net[s].entry;
  sort_ack();
end;

-- ============================================================================
-- Peer functions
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

-- Entry 1 may repeat entry 0, and entry 2 either of them, so that every
-- later entry also meets an earlier one of its own op.
function entries_allowed(first : id_t; second : choice_t; third : choice_t) : boolean;
begin
  if second = IDS then
    return third = IDS;
  endif;
  if ENTRIES < 2 | !(peer_named[second] | (REPEATED_ENTRIES & second = first)) then
    return false;
  endif;
  if !REPEATED_ENTRIES & second = first then
    return false;
  endif;
  if third = IDS then
    return true;
  endif;
  if ENTRIES < 3 | !(peer_named[third] | (REPEATED_ENTRIES & (third = first | third = second))) then
    return false;
  endif;
  return REPEATED_ENTRIES | (third != first & third != second);
end;

-- ============================================================================
-- Sender message rules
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

-- One entry by the message rules: stale when the ID is free or held by
-- another node, else the first sequence rule, the larger total and completion.
procedure judge(id : id_t; total : total_t; cum : seq_t; queued : boolean);
var
  applied : boolean;
begin
  cover "queued entry finds its message free"
    !MULTIPLE | (queued & !table[id].valid & !foreign[id]);
  cover "queued entry finds another node's message"
    !MULTIPLE | !FOREIGN | (queued & foreign[id]);
  cover "entry 0 finds another node's message"
    !FOREIGN | !STALE_FIRST | (!queued & foreign[id]);

  if !table[id].valid then
    return;
  endif;

  if queued then
    applied := !QUEUE_FIRST_SEQ_RULE | (reaches(cum, table[id].first) & reaches(cum, plus(table[id].first, total)));
  else
    applied := !FIRST_SEQ_RULE | (reaches(cum, table[id].first) & reaches(cum, plus(table[id].first, total)));
  endif;
  cover "stale total refused" !applied & total > table[id].total;
  cover "queued entry total refused by the first sequence rule"
    !MULTIPLE | (queued & !applied & total > table[id].total);

  if applied & total > table[id].total then
    assert total <= table[id].count "total beyond the packet count";
    table[id].total := total;
  endif;

  cover "queued entry leaves its message live"
    !MULTIPLE | MAX_COUNT < 2 | (queued & table[id].total > 0 & table[id].total < table[id].count);
  cover "queued entry completes its message"
    !MULTIPLE | (queued & table[id].total >= table[id].count);
  if table[id].total >= table[id].count then
    complete(id);
  endif;
end;

function queue_fill() : queue_fill_t;
var
  fill : queue_fill_t;
begin
  fill := 0;
  for q : queue_slot_t do
    if queue[q].present then
      fill := fill + 1;
    endif;
  endfor;
  return fill;
end;

procedure push_entry(entry : report_t; cum : seq_t);
var
  tail : queue_slot_t;
begin
  tail := queue_fill() + 1;
  queue[tail].present := true;
  queue[tail].id      := entry.id;
  queue[tail].total   := entry.total;
  queue[tail].cum     := cum;
end;

procedure take_ack(ack : ack_t);
var
  live : boolean;
  before : seq_t;
begin
  assert !reaches(ack.cum, plus(send_seq, 1)) "ACK beyond send_seq";
  cover "three-entry ACK" !THREE | ack.extra = 2;

  live := table[ack.entry[0].id].valid;
  before := acked_seq;
  if ADVANCE_ON_STALE | live then
    if !reaches(acked_seq, ack.cum) then
      acked_seq := ack.cum;
    endif;
  endif;
  cover "stale entry 0 advances acked_seq"
    !MULTIPLE | !STALE_FIRST | (!live & acked_seq != before);
  cover "stale entry 0 with a live extra entry"
    !MULTIPLE | !STALE_FIRST | (!live & ack.extra > 0 & table[ack.entry[1].id].valid);

  judge(ack.entry[0].id, ack.entry[0].total, ack.cum, false);

  for e : entry_index_t do
    if e >= 1 & e <= ack.extra then
      push_entry(ack.entry[e], ack.cum);
    endif;
  endfor;
end;

-- ============================================================================
-- Sender rules
-- ============================================================================

ruleset id : id_t; count : count_t do
  rule "send"
    sent < SENDS & !table[id].valid & !foreign[id] & outstanding() + count <= WINDOW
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

-- Retirement of the queue head, at any point after its op.
rule "retire entry"
  queue[1].present
==>
var
  head : queued_t;
begin
  head := queue[1];
  for q : queue_slot_t do
    if q < QUEUE then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  queue[QUEUE].present := false;
  undefine queue[QUEUE].id;
  undefine queue[QUEUE].total;
  undefine queue[QUEUE].cum;
  judge(head.id, head.total, head.cum, true);
end;

-- ============================================================================
-- Other node
-- ============================================================================

-- Another node of the same sender takes a free ID and later frees it. Its
-- messages are not modelled further, since an entry for them is stale.
ruleset id : id_t do
  rule "other node takes ID"
    foreign_sent < FOREIGN_SENDS & !table[id].valid & !foreign[id]
  ==>
  begin
    foreign[id] := true;
    foreign_sent := foreign_sent + 1;
  end;

  rule "other node frees ID"
    foreign[id]
  ==>
  begin
    foreign[id] := false;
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

-- An ACK op waits in the network while the queue lacks room for its extra
-- entries, as the parser waits for credits.
ruleset s : ack_slot_t do
  rule "deliver ACK"
    ack_net[s].present & queue_fill() + ack_net[s].extra <= QUEUE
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
ruleset first : id_t; second : choice_t; third : choice_t do
  rule "peer ACK"
    peer_named[first] & ack_room() & entries_allowed(first, second, third)
  ==>
  var
    ack : ack_t;
  begin
    undefine ack;
    ack.cum   := expected;
    ack.extra := 0;
    ack.entry[0].id    := first;
    ack.entry[0].total := peer_total[first];
    peer_named[first] := false;
    if second != IDS then
      ack.extra := 1;
      ack.entry[1].id    := second;
      ack.entry[1].total := peer_total[second];
      peer_named[second] := false;
    endif;
    if third != IDS then
      ack.extra := 2;
      ack.entry[2].id    := third;
      ack.entry[2].total := peer_total[third];
      peer_named[third] := false;
    endif;
    add_ack(ack);
  end;
end;

rule "idle"
  sent = SENDS & forall id : id_t do !table[id].valid endforall
  & !data_net[1].present & !ack_net[1].present & !queue[1].present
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
    foreign[id]    := false;
    peer_total[id] := 0;
    peer_named[id] := false;
  endfor;

  for q : queue_slot_t do
    queue[q].present := false;
    undefine queue[q].id;
    undefine queue[q].total;
    undefine queue[q].cum;
  endfor;

  for s : data_slot_t do
    data_net[s].present := false;
    undefine data_net[s].seq;
    undefine data_net[s].id;
    undefine data_net[s].index;
  endfor;
  for s : ack_slot_t do
    ack_net[s].present := false;
    undefine ack_net[s].cum;
    undefine ack_net[s].extra;
    undefine ack_net[s].entry;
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
  foreign_sent      := 0;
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

invariant "no ID leak"
  forall id : id_t do
    table[id].valid -> (messages[table[id].instance].live & !foreign[id])
  endforall;

invariant "sequence order"
  absolute_of(acked_seq) <= expected_absolute & expected_absolute <= send_absolute
  & distance(send_seq, acked_seq) <= WINDOW;

-- The ACK that completes the message ending at send_seq carries send_seq, so
-- acked_seq must reach it once no message is outstanding.
invariant "window reopens when every message is complete"
  (forall id : id_t do !table[id].valid endforall) -> acked_seq = send_seq;

invariant "total within delivered data"
  forall id : id_t do
    (table[id].valid & table[id].total > 0) ->
      (messages[table[id].instance].first + table[id].total <= expected_absolute)
  endforall;

liveness "every message completes"
  sent = SENDS & forall id : id_t do !table[id].valid endforall;
