-- ============================================================================
-- pipeline.m : message unit and node slice pipelines by cycle
-- ============================================================================

const
  SEQ_MOD        : 8;
  SEQ_HALF       : 4;
  WINDOW         : 2;
  MAX_COUNT      : 2;
  IDS            : 2;
  NODES          : 2;
  SEND_NODES     : 2;
  LIMIT          : 2;
  IN_FLIGHT      : 3;

  -- Scaled depths: message read at age 0, check at 1, slice S0 at 1,
  -- S2 at 3, S3 at 4, commit at 5.
  CHECK_AGE      : 1;
  S0_AGE         : 1;
  S2_AGE         : 3;
  S3_AGE         : 4;
  COMMIT_AGE     : 5;
  READ_LAG       : 5;
  FORWARD_DEPTH  : 3;
  HISTORY_DEPTH  : 4;

  -- Retirement queue. The head waits on ACKs at ages 1 to WAIT_DEPTH, and
  -- retirements at ages 2 to COMMIT_AGE are forwarded at the check.
  MAX_EXTRA      : 2;
  QUEUE_DEPTH    : 2;
  WAIT_DEPTH     : 4;
  DRAIN_LIMIT    : 2;
  ENTRY_VALUES   : IDS * MAX_COUNT;
  ENTRY_CHOICES  : 1 + (MAX_EXTRA >= 1 ? ENTRY_VALUES : 0)
                     + (MAX_EXTRA >= 2 ? ENTRY_VALUES * ENTRY_VALUES : 0);

  FIRST_SEQ_RULE      : true;
  HISTORY_RULE        : true;
  HEAD_WAIT_RULE      : true;
  RETIRE_FORWARD_RULE : true;
  ENTRY_FORWARD_RULE  : true;
  STALE_SKIP_RULE     : true;
  DRAIN_RULE          : true;

  -- Op mix of the run: transmit ops, receive ops and ack reads, or both.
  TRANSMIT_OPS   : true;
  RECEIVE_OPS    : true;

type
  seq_t     : 0..SEQ_MOD-1;
  id_t      : 0..IDS-1;
  node_t    : 0..NODES-1;
  count_t   : 1..MAX_COUNT;
  total_t   : 0..MAX_COUNT;
  age_t     : 0..COMMIT_AGE;
  forward_t : 1..FORWARD_DEPTH;
  history_t : 1..HISTORY_DEPTH;
  endpoint_count_t : 0..LIMIT;
  wait_t    : 0..READ_LAG;
  hit_t     : 0..FORWARD_DEPTH;
  offset_t  : 0..3;
  choice_t  : 0..NODES;
  extra_t   : 0..2;
  extra_index_t : 1..2;
  queue_count_t : 0..QUEUE_DEPTH;
  queue_index_t : 0..QUEUE_DEPTH-1;
  stall_t   : 0..DRAIN_LIMIT+WAIT_DEPTH;

  kind_t : enum { SEND, ACK, DATA };

  status_t : enum {
    SEND_OK, SEND_LIMIT, SEND_NO_MESSAGE, SEND_WINDOW,
    DATA_IN_ORDER, DATA_OUT_OF_ORDER, DATA_DUPLICATE, DATA_BEYOND,
    ACK_OK, ACK_COMPLETE, ACK_INVALID
  };

  report_t : enum { REPORT_NONE, REPORT_OK, REPORT_COMPLETE, REPORT_STALE };

  tx_t : record
    send  : seq_t;
    acked : seq_t;
  end;

  rx_t : record
    expected : seq_t;
    bit      : boolean;
  end;

  entry_t : record
    valid : boolean;
    node  : node_t;
    count : count_t;
    total : total_t;
    first : seq_t;
  end;

  reference_entry_t : record
    valid : boolean;
    node  : node_t;
    count : count_t;
    total : total_t;
    first : seq_t;
    wait  : wait_t;
  end;

  queue_entry_t : record
    node  : node_t;
    id    : id_t;
    seq   : seq_t;
    total : count_t;
  end;

  slot_t : record
    valid  : boolean;
    kind   : kind_t;
    node   : node_t;
    count  : count_t;
    id     : id_t;
    seq    : seq_t;
    total  : total_t;

    extra       : extra_t;
    extra_id    : array [extra_index_t] of id_t;
    extra_total : array [extra_index_t] of count_t;

    retire  : boolean;
    r_entry : queue_entry_t;

    b_admit : boolean;
    b_valid : boolean;
    b_count : count_t;
    b_total : total_t;
    b_first : seq_t;

    read_tx : tx_t;
    read_rx : rx_t;
    read_x  : boolean;
    hit     : hit_t;

    status      : status_t;
    report      : report_t;
    total_after : total_t;
    first       : seq_t;
    refused_total : boolean;
    from_history  : boolean;

    expect_count : endpoint_count_t;
    expect_entry : entry_t;

    scan       : boolean;
    scan_node  : node_t;
    scan_read  : rx_t;
    scan_x     : boolean;
    scan_value : rx_t;
    scan_hit   : hit_t;
  end;

  forward_entry_t : record
    valid : boolean;
    node  : node_t;
    is_tx : boolean;
    tx    : tx_t;
    rx    : rx_t;
  end;

  history_entry_t : record
    valid     : boolean;
    id        : id_t;
    total     : total_t;
    completed : boolean;
  end;

var
  -- message unit
  table          : array [id_t] of entry_t;
  endpoint_count : endpoint_count_t;
  free_list      : array [id_t] of id_t;
  free_count     : 0..IDS;
  reserved       : array [id_t] of boolean;
  queue          : array [queue_index_t] of queue_entry_t;
  queue_count    : queue_count_t;
  stall          : stall_t;
  drain          : boolean;

  -- ingress
  reserved_places : queue_count_t;
  ops_in_flight   : 0..COMMIT_AGE+1;

  -- node slice
  tx_sram   : array [node_t] of tx_t;
  rx_sram   : array [node_t] of rx_t;
  forward   : array [forward_t] of forward_entry_t;
  history   : array [history_t] of history_entry_t;
  pending   : array [node_t] of boolean;

  -- pipeline registers by age
  stage : array [age_t] of slot_t;

  -- sequential reference
  reference_tx    : array [node_t] of tx_t;
  reference_rx    : array [node_t] of rx_t;
  reference_table : array [id_t] of reference_entry_t;
  reference_count : endpoint_count_t;
  reference_queue : array [queue_index_t] of queue_entry_t;
  reference_queue_count : queue_count_t;

-- ============================================================================
-- Serial arithmetic
-- ============================================================================

function plus(a : seq_t; b : 0..2*SEQ_MOD) : seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function reaches(a : seq_t; b : seq_t) : boolean;
begin
  return distance(a, b) < SEQ_HALF;
end;

function beyond(a : seq_t; b : seq_t) : boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < SEQ_HALF;
end;

-- ============================================================================
-- Sequential rules shared by the slice and the reference
-- ============================================================================

function data_status(rx : rx_t; seq : seq_t) : status_t;
var
  d : seq_t;
begin
  d := distance(seq, rx.expected);
  if d = 0 then
    return DATA_IN_ORDER;
  elsif d = 1 then
    if rx.bit then
      return DATA_DUPLICATE;
    endif;
    return DATA_OUT_OF_ORDER;
  elsif d >= SEQ_HALF then
    return DATA_DUPLICATE;
  endif;
  return DATA_BEYOND;
end;

function data_update(rx : rx_t; status : status_t) : rx_t;
var
  next : rx_t;
begin
  next := rx;
  if status = DATA_IN_ORDER then
    if rx.bit then
      next.expected := plus(rx.expected, 2);
    else
      next.expected := plus(rx.expected, 1);
    endif;
    next.bit := false;
  elsif status = DATA_OUT_OF_ORDER then
    next.bit := true;
  endif;
  return next;
end;

function window_refuses(tx : tx_t; count : count_t) : boolean;
begin
  return distance(tx.send, tx.acked) + count > WINDOW;
end;

function acked_after(tx : tx_t; cum : seq_t) : tx_t;
var
  next : tx_t;
begin
  next := tx;
  if beyond(cum, tx.acked) then
    next.acked := cum;
  endif;
  return next;
end;

function total_applies(cum : seq_t; first : seq_t; total : total_t) : boolean;
begin
  return !FIRST_SEQ_RULE | (reaches(cum, first) & reaches(cum, plus(first, total)));
end;

-- New total of a live message under the total rule.
function new_total(cum : seq_t; first : seq_t; base : total_t; total : total_t) : total_t;
begin
  if total_applies(cum, first, total) & total > base then
    return total;
  endif;
  return base;
end;

-- ============================================================================
-- Procedures and functions
-- ============================================================================

procedure clear_slot(var s : slot_t);
begin
  undefine s;
  s.valid  := false;
  s.scan   := false;
  s.retire := false;
end;

function occupancy() : 0..COMMIT_AGE+1;
var
  n : 0..COMMIT_AGE+1;
begin
  n := 0;
  for a : age_t do
    if stage[a].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Queue places the ingress holds: entries queued, plus the extra entries of
-- every ACK between the ingress and the commit.
function queue_reserved() : 0..QUEUE_DEPTH+2*(COMMIT_AGE+1);
var
  n : 0..QUEUE_DEPTH+2*(COMMIT_AGE+1);
begin
  n := queue_count;
  for a : age_t do
    if stage[a].valid & stage[a].kind = ACK then
      n := n + stage[a].extra;
    endif;
  endfor;
  return n;
end;

function scan_in_flight(n : node_t) : boolean;
begin
  for a : age_t do
    if a < S3_AGE & stage[a].scan & stage[a].scan_node = n then
      return true;
    endif;
  endfor;
  return false;
end;

function reference_entry(id : id_t) : entry_t;
var
  e : entry_t;
begin
  undefine e;
  e.valid := reference_table[id].valid;
  if e.valid then
    e.node  := reference_table[id].node;
    e.count := reference_table[id].count;
    e.total := reference_table[id].total;
    e.first := reference_table[id].first;
  endif;
  return e;
end;

function reference_live(id : id_t; node : node_t) : boolean;
begin
  return reference_table[id].valid & reference_table[id].wait = 0
    & reference_table[id].node = node;
end;

-- ============================================================================
-- Message unit
-- ============================================================================

-- The slot at age 0 retires the head entry if it holds no op or a DATA, and
-- no ACK at ages 1 to WAIT_DEPTH names the head's message in entry 0. This
-- runs before the commit of the cycle, so entries pushed by the commit are
-- eligible from the next slot on.
procedure select_retirement(var s : slot_t);
var
  waits : boolean;
begin
  if queue_count = 0 then
    stall := 0;
    drain := false;
    return;
  endif;

  waits := s.valid & s.kind != DATA;
  if HEAD_WAIT_RULE then
    for a : age_t do
      if a >= 1 & a <= WAIT_DEPTH & stage[a].valid & stage[a].kind = ACK
         & stage[a].id = queue[0].id then
        waits := true;
      endif;
    endfor;
  endif;

  if waits then
    assert stall < DRAIN_LIMIT + WAIT_DEPTH "queued entry starved past the drain bound";
    stall := stall + 1;
    if stall >= DRAIN_LIMIT & DRAIN_RULE then
      drain := true;
    endif;
    return;
  endif;

  s.retire  := true;
  s.r_entry := queue[0];
  for q : queue_index_t do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  reserved_places := reserved_places - 1;
  stall := 0;
  if queue_count = 0 then
    drain := false;
  endif;
end;

procedure message_read(var s : slot_t);
var
  id   : id_t;
  node : node_t;
begin
  if s.valid & s.kind = ACK then
    id   := s.id;
    node := s.node;
  elsif s.retire then
    id   := s.r_entry.id;
    node := s.r_entry.node;
  else
    return;
  endif;
  s.b_valid := table[id].valid & table[id].node = node;
  if s.b_valid then
    s.b_count := table[id].count;
    s.b_total := table[id].total;
    s.b_first := table[id].first;
  endif;
end;

-- Youngest retirement of slots k-4 to k-1 that changed the message. A stale
-- retirement wrote nothing and is passed over.
procedure forward_retirements(id : id_t; var valid : boolean; var total : total_t);
begin
  for a : age_t do
    if a > CHECK_AGE & stage[a].retire & stage[a].r_entry.id = id
       & (stage[a].report != REPORT_STALE | !STALE_SKIP_RULE) then
      if stage[a].report = REPORT_COMPLETE then
        valid := false;
      elsif stage[a].report = REPORT_OK then
        total := stage[a].total_after;
      endif;
      return;
    endif;
  endfor;
end;

procedure judge_retirement(var s : slot_t);
begin
  if RETIRE_FORWARD_RULE & s.b_valid then
    forward_retirements(s.r_entry.id, s.b_valid, s.b_total);
  endif;

  if !s.b_valid then
    s.report      := REPORT_STALE;
    s.total_after := s.r_entry.total;
  else
    s.total_after := new_total(s.r_entry.seq, s.b_first, s.b_total, s.r_entry.total);
    if s.total_after >= s.b_count then
      s.report := REPORT_COMPLETE;
    else
      s.report := REPORT_OK;
    endif;
  endif;

  undefine s.b_valid;
  undefine s.b_count;
  undefine s.b_total;
  undefine s.b_first;
end;

procedure check(var s : slot_t);
var
  in_window : 0..COMMIT_AGE+1;
begin
  if s.retire then
    judge_retirement(s);
  endif;

  if s.valid & s.kind = ACK & ENTRY_FORWARD_RULE & s.b_valid then
    forward_retirements(s.id, s.b_valid, s.b_total);
    if !s.b_valid then
      undefine s.b_count;
      undefine s.b_total;
      undefine s.b_first;
    endif;
  endif;

  if s.valid & s.kind = SEND then
    in_window := 0;
    for a : age_t do
      if a > CHECK_AGE & stage[a].valid & stage[a].kind = SEND & stage[a].b_admit then
        in_window := in_window + 1;
      endif;
    endfor;

    s.b_admit := false;
    if endpoint_count + in_window >= LIMIT then
      s.status := SEND_LIMIT;
    elsif free_count = 0 then
      s.status := SEND_NO_MESSAGE;
    else
      s.b_admit := true;
      s.id := free_list[0];
      for i : id_t do
        if i + 1 < free_count then
          free_list[i] := free_list[i + 1];
        endif;
      endfor;
      free_count := free_count - 1;
      undefine free_list[free_count];
      assert !reserved[s.id] "free ID already reserved";
      reserved[s.id] := true;
    endif;
  endif;
end;

procedure release(id : id_t);
begin
  for i : id_t do
    assert !(i < free_count & free_list[i] = id) "ID freed twice";
  endfor;
  free_list[free_count] := id;
  free_count := free_count + 1;
end;

procedure complete(id : id_t);
begin
  assert table[id].valid "completion of a free message";
  assert endpoint_count > 0 "endpoint count below zero";
  undefine table[id];
  table[id].valid := false;
  endpoint_count := endpoint_count - 1;
  release(id);
end;

procedure push(s : slot_t);
var
  e : queue_entry_t;
begin
  for x : extra_index_t do
    if x <= s.extra then
      assert queue_count < QUEUE_DEPTH "retirement queue overflow";
      e.node  := s.node;
      e.id    := s.extra_id[x];
      e.seq   := s.seq;
      e.total := s.extra_total[x];
      queue[queue_count] := e;
      queue_count := queue_count + 1;
    endif;
  endfor;
end;

procedure commit(var s : slot_t);
begin
  if s.valid & s.kind = SEND & s.b_admit then
    reserved[s.id] := false;
    if s.status = SEND_OK then
      table[s.id].valid := true;
      table[s.id].node  := s.node;
      table[s.id].count := s.count;
      table[s.id].total := 0;
      table[s.id].first := s.first;
      assert endpoint_count < LIMIT "endpoint count above the limit";
      endpoint_count := endpoint_count + 1;
    else
      release(s.id);
    endif;
  endif;

  if s.valid & s.kind = ACK then
    if s.status = ACK_COMPLETE then
      complete(s.id);
    elsif s.report = REPORT_OK then
      table[s.id].total := s.total_after;
    endif;
    if s.status != ACK_INVALID then
      push(s);
    else
      reserved_places := reserved_places - s.extra;
    endif;
  endif;

  if s.retire then
    if s.report = REPORT_COMPLETE then
      complete(s.r_entry.id);
    elsif s.report = REPORT_OK then
      table[s.r_entry.id].total := s.total_after;
    endif;
    assert endpoint_count = s.expect_count "endpoint count differs from the reference";
    assert table[s.r_entry.id] = s.expect_entry "message entry differs from the reference";
  endif;

  if s.valid & (s.kind = ACK | (s.kind = SEND & s.b_admit)) then
    assert endpoint_count = s.expect_count "endpoint count differs from the reference";
    assert table[s.id] = s.expect_entry "message entry differs from the reference";
  endif;
end;

-- ============================================================================
-- Node slice
-- ============================================================================

procedure slice_read(var s : slot_t);
begin
  if s.valid then
    s.read_x := forward[1].valid & forward[1].node = s.node & forward[1].is_tx = (s.kind != DATA);
    if s.kind = DATA then
      s.read_rx := rx_sram[s.node];
    else
      s.read_tx := tx_sram[s.node];
    endif;
  endif;

  if s.scan then
    s.scan_x    := forward[1].valid & forward[1].node = s.scan_node & !forward[1].is_tx;
    s.scan_read := rx_sram[s.scan_node];
  endif;
end;

function forward_hit(node : node_t; is_tx : boolean) : hit_t;
begin
  for f : forward_t do
    if forward[f].valid & forward[f].node = node & forward[f].is_tx = is_tx then
      return f;
    endif;
  endfor;
  return 0;
end;

function history_hit(id : id_t) : 0..HISTORY_DEPTH;
begin
  for h : history_t do
    if history[h].valid & history[h].id = id then
      return h;
    endif;
  endfor;
  return 0;
end;

procedure update(var s : slot_t; var write : forward_entry_t; var outcome : history_entry_t);
var
  tx      : tx_t;
  rx      : rx_t;
  h       : 0..HISTORY_DEPTH;
  base    : total_t;
begin
  undefine write;
  write.valid := false;
  undefine outcome;
  outcome.valid := false;
  if !s.valid then
    return;
  endif;

  s.hit := forward_hit(s.node, s.kind != DATA);
  if s.hit = 0 then
    assert !s.read_x "context read collided with a write";
  endif;

  if s.kind = DATA then
    if s.hit = 0 then
      rx := s.read_rx;
    else
      rx := forward[s.hit].rx;
    endif;
    s.status := data_status(rx, s.seq);
    if s.status != DATA_BEYOND then
      write.valid := true;
      write.node  := s.node;
      write.is_tx := false;
      write.rx    := data_update(rx, s.status);
    endif;
    return;
  endif;

  if s.hit = 0 then
    tx := s.read_tx;
  else
    tx := forward[s.hit].tx;
  endif;

  if s.kind = SEND then
    if s.b_admit then
      if window_refuses(tx, s.count) then
        s.status := SEND_WINDOW;
      else
        s.status := SEND_OK;
        s.first  := tx.send;
        tx.send  := plus(tx.send, s.count);
        write.valid := true;
        write.node  := s.node;
        write.is_tx := true;
        write.tx    := tx;
      endif;
    endif;
    return;
  endif;

  -- ACK refused as a whole
  s.report        := REPORT_NONE;
  s.refused_total := false;
  if beyond(s.seq, tx.send) then
    s.status := ACK_INVALID;
    return;
  endif;

  tx := acked_after(tx, s.seq);
  write.valid := true;
  write.node  := s.node;
  write.is_tx := true;
  write.tx    := tx;

  -- entry 0: the youngest applied outcome replaces the committed total
  h := history_hit(s.id);
  s.from_history := h != 0;
  if !s.b_valid | (h != 0 & history[h].completed & HISTORY_RULE) then
    s.status := ACK_OK;
    s.report := REPORT_STALE;
    return;
  endif;
  if h = 0 then
    base := s.b_total;
  else
    base := history[h].total;
  endif;

  s.total_after   := new_total(s.seq, s.b_first, base, s.total);
  s.refused_total := s.total > base & !total_applies(s.seq, s.b_first, s.total);
  if s.total_after >= s.b_count then
    s.status := ACK_COMPLETE;
    s.report := REPORT_COMPLETE;
  else
    s.status := ACK_OK;
    s.report := REPORT_OK;
  endif;

  outcome.valid     := true;
  outcome.id        := s.id;
  outcome.total     := s.total_after;
  outcome.completed := s.status = ACK_COMPLETE;
end;

procedure scan_update(var s : slot_t);
begin
  if s.scan then
    s.scan_hit := forward_hit(s.scan_node, false);
    if s.scan_hit = 0 then
      assert !s.scan_x "ack read collided with a write";
      s.scan_value := s.scan_read;
    else
      s.scan_value := forward[s.scan_hit].rx;
    endif;
  endif;
end;

-- ============================================================================
-- Sequential reference
-- ============================================================================

-- Judge one message entry in slot order and apply it. A message is seen
-- from READ_LAG slots after its SEND.
procedure reference_judge(id : id_t; node : node_t; cum : seq_t; total : total_t;
                          var report : report_t; var total_after : total_t);
begin
  if !reference_live(id, node) then
    report := REPORT_STALE;
    return;
  endif;
  total_after := new_total(cum, reference_table[id].first, reference_table[id].total, total);
  if total_after >= reference_table[id].count then
    report := REPORT_COMPLETE;
    undefine reference_table[id];
    reference_table[id].valid := false;
    assert reference_count > 0 "reference count below zero";
    reference_count := reference_count - 1;
  else
    report := REPORT_OK;
    reference_table[id].total := total_after;
  endif;
end;

procedure reference_retirement(var s : slot_t);
var
  report : report_t;
  total  : total_t;
begin
  assert reference_queue_count > 0 & reference_queue[0] = s.r_entry
    "retired entry out of queue order";
  for q : queue_index_t do
    if q + 1 < reference_queue_count then
      reference_queue[q] := reference_queue[q + 1];
    endif;
  endfor;
  reference_queue_count := reference_queue_count - 1;
  undefine reference_queue[reference_queue_count];

  undefine total;
  reference_judge(s.r_entry.id, s.r_entry.node, s.r_entry.seq, s.r_entry.total, report, total);
  assert s.report = report "retirement outcome differs from the reference";
  if report != REPORT_STALE then
    assert s.total_after = total "retirement total differs from the reference";
  endif;
  s.expect_count := reference_count;
  s.expect_entry := reference_entry(s.r_entry.id);
end;

procedure reference_step(var s : slot_t);
var
  report : report_t;
  total  : total_t;
  e      : queue_entry_t;
begin
  for i : id_t do
    if reference_table[i].valid & reference_table[i].wait > 0 then
      reference_table[i].wait := reference_table[i].wait - 1;
    endif;
  endfor;

  if s.scan then
    assert s.scan_value = reference_rx[s.scan_node] "ack read differs from the reference";
  endif;

  if s.retire then
    reference_retirement(s);
  endif;

  if !s.valid then
    return;
  endif;

  if s.kind = DATA then
    if s.hit = 0 then
      assert s.read_rx = reference_rx[s.node] "receive context lost an update";
    else
      assert forward[s.hit].rx = reference_rx[s.node] "receive context lost an update";
    endif;
    assert s.status = data_status(reference_rx[s.node], s.seq) "DATA outcome differs from the reference";
    reference_rx[s.node] := data_update(reference_rx[s.node], s.status);
    return;
  endif;

  if s.hit = 0 then
    assert s.read_tx = reference_tx[s.node] "transmit context lost an update";
  else
    assert forward[s.hit].tx = reference_tx[s.node] "transmit context lost an update";
  endif;

  if s.kind = SEND then
    if s.b_admit then
      assert reference_count < LIMIT "admitted beyond the limit";
      assert !reference_table[s.id].valid "allocated ID is owned";
      if window_refuses(reference_tx[s.node], s.count) then
        assert s.status = SEND_WINDOW "SEND outcome differs from the reference";
      else
        assert s.status = SEND_OK & s.first = reference_tx[s.node].send
          "SEND outcome differs from the reference";
        reference_table[s.id].valid := true;
        reference_table[s.id].node  := s.node;
        reference_table[s.id].count := s.count;
        reference_table[s.id].total := 0;
        reference_table[s.id].first := reference_tx[s.node].send;
        reference_table[s.id].wait  := READ_LAG;
        reference_tx[s.node].send := plus(reference_tx[s.node].send, s.count);
        reference_count := reference_count + 1;
      endif;
      s.expect_count := reference_count;
      s.expect_entry := reference_entry(s.id);
    endif;
    return;
  endif;

  -- ACK
  if beyond(s.seq, reference_tx[s.node].send) then
    assert s.status = ACK_INVALID "ACK refusal differs from the reference";
  else
    assert s.status != ACK_INVALID "ACK refusal differs from the reference";
    reference_tx[s.node] := acked_after(reference_tx[s.node], s.seq);
    undefine total;
    reference_judge(s.id, s.node, s.seq, s.total, report, total);
    assert s.report = report "ACK outcome differs from the reference";
    if report != REPORT_STALE then
      assert s.total_after = total "ACK total differs from the reference";
    endif;

    for x : extra_index_t do
      if x <= s.extra then
        assert reference_queue_count < QUEUE_DEPTH "reference queue overflow";
        e.node  := s.node;
        e.id    := s.extra_id[x];
        e.seq   := s.seq;
        e.total := s.extra_total[x];
        reference_queue[reference_queue_count] := e;
        reference_queue_count := reference_queue_count + 1;
      endif;
    endfor;
  endif;
  s.expect_count := reference_count;
  s.expect_entry := reference_entry(s.id);
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure retire_fields(var s : slot_t);
begin
  undefine s.read_tx;
  undefine s.read_rx;
  undefine s.read_x;
  undefine s.b_valid;
  undefine s.b_total;
  undefine s.b_first;
  undefine s.b_count;
  undefine s.scan_read;
  undefine s.scan_x;
  if s.retire then
    undefine s.r_entry.node;
    undefine s.r_entry.seq;
    undefine s.r_entry.total;
  endif;
end;

procedure cycle(op : slot_t; scan_node : choice_t);
var
  write   : forward_entry_t;
  outcome : history_entry_t;
begin
  -- advance
  for a : age_t do
    if COMMIT_AGE - a > 0 then
      stage[COMMIT_AGE - a] := stage[COMMIT_AGE - a - 1];
    endif;
  endfor;
  stage[0] := op;
  if op.valid & op.kind = ACK then
    assert reserved_places + op.extra <= QUEUE_DEPTH "queue places over-reserved";
    reserved_places := reserved_places + op.extra;
  endif;
  if scan_node < NODES then
    stage[0].scan      := true;
    stage[0].scan_node := scan_node;
  endif;

  -- message unit: retirement choice, check, commit, then the read that
  -- sees the commit at the same edge
  select_retirement(stage[0]);
  check(stage[CHECK_AGE]);
  commit(stage[COMMIT_AGE]);
  message_read(stage[0]);

  -- slice update and reference
  update(stage[S2_AGE], write, outcome);
  scan_update(stage[S2_AGE]);
  reference_step(stage[S2_AGE]);
  retire_fields(stage[S2_AGE]);

  -- slice read, then the write at the same edge
  slice_read(stage[S0_AGE]);
  if forward[1].valid then
    if forward[1].is_tx then
      tx_sram[forward[1].node] := forward[1].tx;
    else
      rx_sram[forward[1].node] := forward[1].rx;
    endif;
  endif;

  -- write-back stage of the op and the ack read
  if stage[S3_AGE].valid & stage[S3_AGE].kind = DATA & stage[S3_AGE].status != DATA_BEYOND then
    pending[stage[S3_AGE].node] := true;
  endif;
  if stage[S3_AGE].scan then
    assert stage[S3_AGE].scan_value = rx_sram[stage[S3_AGE].scan_node] "ack request misses a written DATA";
    pending[stage[S3_AGE].scan_node] := false;
    stage[S3_AGE].scan := false;
    undefine stage[S3_AGE].scan_node;
    undefine stage[S3_AGE].scan_value;
    undefine stage[S3_AGE].scan_hit;
  endif;

  -- shift forwarding and history registers
  for f : forward_t do
    if FORWARD_DEPTH - f > 0 then
      forward[FORWARD_DEPTH - f + 1] := forward[FORWARD_DEPTH - f];
    endif;
  endfor;
  forward[1] := write;
  for h : history_t do
    if HISTORY_DEPTH - h > 0 then
      history[HISTORY_DEPTH - h + 1] := history[HISTORY_DEPTH - h];
    endif;
  endfor;
  history[1] := outcome;

  -- nothing of a committed slot is kept
  clear_slot(stage[COMMIT_AGE]);
  ops_in_flight := occupancy();
end;

-- The scanner reads only the receive bank that the op of the slot leaves free.
function scan_allowed(scan_node : choice_t; data_node : choice_t) : boolean;
begin
  if scan_node = NODES then
    return true;
  endif;
  return RECEIVE_OPS & pending[scan_node] & !scan_in_flight(scan_node) & scan_node != data_node;
end;

function extra_of(entries : 0..ENTRY_CHOICES-1) : extra_t;
begin
  if entries = 0 then
    return 0;
  elsif entries <= ENTRY_VALUES then
    return 1;
  endif;
  return 2;
end;

-- An op enters only while the ingress returns credits.
function op_allowed() : boolean;
begin
  return ops_in_flight < IN_FLIGHT & !drain;
end;

-- ============================================================================
-- Op injection
-- ============================================================================

ruleset scan_node : choice_t do
  rule "empty slot"
    scan_allowed(scan_node, NODES)
  ==>
  var
    op : slot_t;
  begin
    clear_slot(op);
    cycle(op, scan_node);
  end;
end;

-- SENDs go to the first SEND_NODES nodes. ACKs from the others name
-- messages of another node.
ruleset scan_node : choice_t; node : node_t; count : count_t do
  rule "SEND"
    TRANSMIT_OPS & node < SEND_NODES & scan_allowed(scan_node, NODES) & op_allowed()
  ==>
  var
    op : slot_t;
  begin
    clear_slot(op);
    op.valid := true;
    op.kind  := SEND;
    op.node  := node;
    op.count := count;
    cycle(op, scan_node);
  end;
end;

-- ACK sequence numbers are drawn around the reference send_seq of the node.
-- The extra entries are one choice among ENTRY_CHOICES, so that each op is
-- generated once.
ruleset scan_node : choice_t; node : node_t; id : id_t; offset : 0..2; total : count_t;
        entries : 0..ENTRY_CHOICES-1 do
  rule "ACK"
    TRANSMIT_OPS & reserved_places + extra_of(entries) <= QUEUE_DEPTH
    & op_allowed() & scan_allowed(scan_node, NODES)
  ==>
  var
    op : slot_t;
    v  : 0..ENTRY_CHOICES;
  begin
    clear_slot(op);
    op.valid := true;
    op.kind  := ACK;
    op.node  := node;
    op.id    := id;
    op.seq   := plus(reference_tx[node].send, SEQ_MOD + offset - 1);
    op.total := total;
    op.extra := extra_of(entries);
    if op.extra = 1 then
      v := entries - 1;
      op.extra_id[1]    := v % IDS;
      op.extra_total[1] := v / IDS + 1;
    elsif op.extra = 2 then
      v := entries - 1 - ENTRY_VALUES;
      op.extra_id[1]    := (v / ENTRY_VALUES) % IDS;
      op.extra_total[1] := (v / ENTRY_VALUES) / IDS + 1;
      op.extra_id[2]    := (v % ENTRY_VALUES) % IDS;
      op.extra_total[2] := (v % ENTRY_VALUES) / IDS + 1;
    endif;
    cycle(op, scan_node);
  end;
end;

-- DATA sequence numbers are drawn around the reference expected sequence.
ruleset scan_node : choice_t; node : node_t; offset : offset_t do
  rule "DATA"
    RECEIVE_OPS & scan_allowed(scan_node, node) & op_allowed()
  ==>
  var
    op : slot_t;
  begin
    clear_slot(op);
    op.valid := true;
    op.kind  := DATA;
    op.node  := node;
    op.seq   := plus(reference_rx[node].expected, SEQ_MOD + offset - 1);
    cycle(op, scan_node);
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for i : id_t do
    undefine table[i];
    table[i].valid := false;
    undefine reference_table[i];
    reference_table[i].valid := false;
    free_list[i] := i;
    reserved[i]  := false;
  endfor;
  free_count      := IDS;
  endpoint_count  := 0;
  reference_count := 0;

  for q : queue_index_t do
    undefine queue[q];
    undefine reference_queue[q];
  endfor;
  queue_count           := 0;
  reference_queue_count := 0;
  stall                 := 0;
  drain                 := false;
  reserved_places       := 0;
  ops_in_flight         := 0;

  for n : node_t do
    tx_sram[n].send      := 0;
    tx_sram[n].acked     := 0;
    rx_sram[n].expected  := 0;
    rx_sram[n].bit       := false;
    pending[n]           := false;
    reference_tx[n]      := tx_sram[n];
    reference_rx[n]      := rx_sram[n];
  endfor;

  for f : forward_t do
    undefine forward[f];
    forward[f].valid := false;
  endfor;
  for h : history_t do
    undefine history[h];
    history[h].valid := false;
  endfor;
  for a : age_t do
    clear_slot(stage[a]);
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- A cover for another op mix, for three ops in flight or for queued entries
-- holds trivially in a run without them.

invariant "endpoint count within the limit"
  endpoint_count <= LIMIT & reference_count <= LIMIT;

invariant "ID owned once"
  forall i : id_t do
    !(table[i].valid & reserved[i])
    & forall j : id_t do
        (j < free_count) -> !(free_list[j] = i & (table[i].valid | reserved[i]))
      endforall
  endforall;

invariant "ingress reservation equals the queued and carried entries"
  reserved_places = queue_reserved();

cover "ACK on a message with a completion in flight"
  !TRANSMIT_OPS | IN_FLIGHT < 2 | (stage[S2_AGE].valid & stage[S2_AGE].kind = ACK & stage[S2_AGE].report = REPORT_STALE
  & stage[S2_AGE].from_history);

cover "stale ACK then a completing ACK one slot later"
  !TRANSMIT_OPS | IN_FLIGHT < 2 | (stage[S2_AGE].valid & stage[S2_AGE].kind = ACK & stage[S2_AGE].status = ACK_COMPLETE
  & stage[S3_AGE].valid & stage[S3_AGE].kind = ACK & stage[S3_AGE].id = stage[S2_AGE].id
  & stage[S3_AGE].status = ACK_OK & stage[S3_AGE].refused_total);

cover "limit refusal caused by a SEND the window refused"
  !TRANSMIT_OPS | IN_FLIGHT < 2 | MAX_COUNT < 2 | (stage[CHECK_AGE].valid & stage[CHECK_AGE].kind = SEND & !stage[CHECK_AGE].b_admit
  & stage[CHECK_AGE].status = SEND_LIMIT
  & exists a : age_t do
      a >= S2_AGE & stage[a].valid & stage[a].kind = SEND & stage[a].status = SEND_WINDOW
    endexists);

cover "limit refusal with a completion in flight"
  !TRANSMIT_OPS | (stage[CHECK_AGE].valid & stage[CHECK_AGE].kind = SEND & !stage[CHECK_AGE].b_admit
  & stage[CHECK_AGE].status = SEND_LIMIT
  & exists a : age_t do
      a >= S2_AGE & ((stage[a].valid & stage[a].kind = ACK & stage[a].status = ACK_COMPLETE)
                     | (MAX_EXTRA > 0 & stage[a].retire & stage[a].report = REPORT_COMPLETE))
    endexists);

cover "stale total refused by the first sequence rule"
  !TRANSMIT_OPS | (stage[S2_AGE].valid & stage[S2_AGE].kind = ACK
  & (stage[S2_AGE].status = ACK_OK | stage[S2_AGE].status = ACK_COMPLETE) & stage[S2_AGE].refused_total);

cover "completion on a total taken from the history"
  !TRANSMIT_OPS | IN_FLIGHT < 2 | (stage[S2_AGE].valid & stage[S2_AGE].kind = ACK & stage[S2_AGE].status = ACK_COMPLETE
  & stage[S2_AGE].from_history);

cover "context forwarded from three slots back"
  IN_FLIGHT < 2 | stage[S2_AGE].valid & stage[S2_AGE].hit = 3;

cover "youngest of two matching writes"
  IN_FLIGHT < 3 | (FORWARD_DEPTH = 3 & stage[S2_AGE].valid & stage[S2_AGE].hit = 1 & forward[3].valid
  & forward[3].node = stage[S2_AGE].node & forward[3].is_tx = (stage[S2_AGE].kind != DATA));

cover "ack read forwarded"
  !RECEIVE_OPS | (stage[S2_AGE].scan & stage[S2_AGE].scan_hit != 0);

-- Retirement queue scenarios

cover "head entry waits on an ACK in flight"
  MAX_EXTRA = 0 | (stall > 0 & !stage[0].retire & !stage[0].valid);

cover "retirement completes a message"
  MAX_EXTRA = 0 | (stage[S2_AGE].retire & stage[S2_AGE].report = REPORT_COMPLETE);

cover "retirement completion forwarded into a retirement"
  MAX_EXTRA = 0 | QUEUE_DEPTH < 2 | (stage[CHECK_AGE].retire & stage[CHECK_AGE].report = REPORT_STALE
  & exists a : age_t do
      a > CHECK_AGE & a < COMMIT_AGE & stage[a].retire & stage[a].r_entry.id = stage[CHECK_AGE].r_entry.id
      & stage[a].report = REPORT_COMPLETE
    endexists);

cover "retirement total forwarded into a retirement"
  MAX_EXTRA = 0 | QUEUE_DEPTH < 2 | MAX_COUNT < 2 | (stage[CHECK_AGE].retire & stage[CHECK_AGE].report = REPORT_COMPLETE
  & exists a : age_t do
      a > CHECK_AGE & a < COMMIT_AGE & stage[a].retire & stage[a].r_entry.id = stage[CHECK_AGE].r_entry.id
      & stage[a].report = REPORT_OK
    endexists);

cover "retirement completion forwarded into an ACK"
  MAX_EXTRA = 0 | (stage[CHECK_AGE].valid & stage[CHECK_AGE].kind = ACK
  & exists a : age_t do
      a > CHECK_AGE & a < COMMIT_AGE & stage[a].retire & stage[a].r_entry.id = stage[CHECK_AGE].id
      & stage[a].report = REPORT_COMPLETE
    endexists);

cover "retirement total forwarded into an ACK"
  MAX_EXTRA = 0 | MAX_COUNT < 2 | (stage[CHECK_AGE].valid & stage[CHECK_AGE].kind = ACK
  & exists a : age_t do
      a > CHECK_AGE & a < COMMIT_AGE & stage[a].retire & stage[a].r_entry.id = stage[CHECK_AGE].id
      & stage[a].report = REPORT_OK
    endexists);

cover "ACK behind a completing and a stale retirement of its message"
  MAX_EXTRA = 0 | QUEUE_DEPTH < 2 | (stage[CHECK_AGE].valid & stage[CHECK_AGE].kind = ACK
  & stage[CHECK_AGE + 1].retire & stage[CHECK_AGE + 1].r_entry.id = stage[CHECK_AGE].id
  & stage[CHECK_AGE + 1].report = REPORT_STALE
  & stage[CHECK_AGE + 2].retire & stage[CHECK_AGE + 2].r_entry.id = stage[CHECK_AGE].id
  & stage[CHECK_AGE + 2].report = REPORT_COMPLETE);

cover "entry 0 stale with a live extra entry"
  MAX_EXTRA = 0 | (stage[S2_AGE].valid & stage[S2_AGE].kind = ACK & stage[S2_AGE].report = REPORT_STALE
  & stage[S2_AGE].extra >= 1 & reference_table[stage[S2_AGE].extra_id[1]].valid);

cover "extra entries of a refused ACK discarded"
  MAX_EXTRA = 0 | (stage[COMMIT_AGE - 1].valid & stage[COMMIT_AGE - 1].kind = ACK
  & stage[COMMIT_AGE - 1].status = ACK_INVALID & stage[COMMIT_AGE - 1].extra >= 1);

cover "retirement on a message of another node"
  NODES < 2 | MAX_EXTRA = 0 | (stage[CHECK_AGE].retire & stage[CHECK_AGE].report = REPORT_STALE
  & table[stage[CHECK_AGE].r_entry.id].valid
  & table[stage[CHECK_AGE].r_entry.id].node != stage[CHECK_AGE].r_entry.node);

cover "retirement finds its ID allocated again"
  MAX_EXTRA = 0 | (stage[S2_AGE].retire & stage[S2_AGE].report = REPORT_STALE
  & reference_table[stage[S2_AGE].r_entry.id].valid);

cover "queue drain raised"
  MAX_EXTRA = 0 | drain;
