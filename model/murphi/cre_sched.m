-- FAULT selects a wrong rule for the fault runs and is 0 otherwise:
-- 1 leaves the repeater stage out of the skid credit,
-- 2 grants the drain's second choice without checking that its pair is free.
const
  FAULT: 0;

  -- model sizes
  SNAP_WORDS: 1;
  SNAPQ_DEPTH: 2;
  LOGQ_DEPTH: 2;
  WBUF_DEPTH: 1;
  SKID_DEPTH: 2;
  EPOCH_MAX: 1;
  SEQ_MOD: 8;
  WRITE_WAIT_MAX: 3;

type
  chan_t: 0..1;
  -- queues 0 and 1 are the snapshot queues of channels 0 and 1, 2 and 3 their log queues
  queue_t: 0..3;
  -- pairs 0 and 1 are SP0 and SP1, pair 2 is LP0
  pair_t: 0..2;
  epoch_t: 0..EPOCH_MAX;
  seq_t: 0..SEQ_MOD-1;

  -- one queued or read word
  word_t: record
    valid: boolean;
    queue: queue_t;
    seq: seq_t;
    eos: boolean;
    epoch: epoch_t;
  end;

  -- snapshot source per channel
  source_t: record
    epoch: epoch_t;
    snap_left: 0..SNAP_WORDS;
  end;

var
  -- sources and write buffers
  source: array [chan_t] of source_t;
  sent: array [queue_t] of seq_t;
  wbuf: array [chan_t] of array [0..WBUF_DEPTH-1] of word_t;
  wbuf_count: array [chan_t] of 0..WBUF_DEPTH;
  write_wait: array [chan_t] of 0..WRITE_WAIT_MAX+1;

  -- queues and drained counts
  queue: array [queue_t] of array [0..SNAPQ_DEPTH-1] of word_t;
  queue_count: array [queue_t] of 0..SNAPQ_DEPTH;
  drained: array [chan_t] of epoch_t;

  -- arbitration state
  read_turn: array [pair_t] of boolean;
  writer_turn: chan_t;
  drain_next: queue_t;

  -- read pipeline registers
  grant_reg: word_t;
  slice_addr: array [pair_t] of word_t;
  sram: array [pair_t] of word_t;
  slice_data: array [pair_t] of word_t;
  repeater: word_t;
  skid: array [0..SKID_DEPTH-1] of word_t;
  skid_count: 0..SKID_DEPTH;
  out_reg: word_t;

  -- port checker
  port_eos: array [chan_t] of epoch_t;

-- queue decode
function queue_chan(q: queue_t): chan_t;
begin
  return q % 2;
end;

function is_log(q: queue_t): boolean;
begin
  return q >= 2;
end;

function queue_pair(q: queue_t): pair_t;
begin
  if is_log(q) then
    return 2;
  end;
  return q;
end;

function queue_depth(q: queue_t): 0..SNAPQ_DEPTH;
begin
  if is_log(q) then
    return LOGQ_DEPTH;
  end;
  return SNAPQ_DEPTH;
end;

function write_pair(c: chan_t): pair_t;
begin
  return queue_pair(wbuf[c][0].queue);
end;

-- queue and pair status
function drainable(q: queue_t): boolean;
begin
  if queue_count[q] = 0 then
    return false;
  end;
  if is_log(q) then
    return queue[q][0].epoch <= drained[queue_chan(q)];
  end;
  return true;
end;

function write_pending(p: pair_t): boolean;
begin
  return exists c: chan_t do wbuf_count[c] > 0 & write_pair(c) = p end;
end;

-- words in a write buffer
function buffered(c: chan_t; q: queue_t): 0..WBUF_DEPTH;
var n: 0..WBUF_DEPTH;
begin
  n := 0;
  for i: 0..WBUF_DEPTH-1 do
    if i < wbuf_count[c] then
      if wbuf[c][i].queue = q then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- reads holding a credit
function in_flight(): 0..16;
var n: 0..16;
begin
  n := 0;
  for p: pair_t do
    if slice_addr[p].valid then n := n + 1; end;
    if sram[p].valid then n := n + 1; end;
    if slice_data[p].valid then n := n + 1; end;
  end;
  if repeater.valid & FAULT != 1 then
    n := n + 1;
  end;
  return n + skid_count;
end;

-- word helpers
procedure blank(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure dec(var w: word_t; q: queue_t);
begin
  if w.valid then
    if w.queue = q then
      w.seq := (w.seq + SEQ_MOD - 1) % SEQ_MOD;
    end;
  end;
end;

-- sequence numbers count from the next word to leave, so a departure renumbers
-- its queue. this keeps absolute counts out of the state.
procedure renumber(q: queue_t);
begin
  sent[q] := (sent[q] + SEQ_MOD - 1) % SEQ_MOD;
  for c: chan_t do
    for i: 0..WBUF_DEPTH-1 do
      dec(wbuf[c][i], q);
    end;
  end;
  for i: 0..SNAPQ_DEPTH-1 do
    dec(queue[q][i], q);
  end;
  dec(grant_reg, q);
  for p: pair_t do
    dec(slice_addr[p], q);
    dec(sram[p], q);
    dec(slice_data[p], q);
  end;
  dec(repeater, q);
  for i: 0..SKID_DEPTH-1 do
    dec(skid[i], q);
  end;
  dec(out_reg, q);
end;

-- skid buffer
procedure skid_push(w: word_t);
begin
  assert skid_count < SKID_DEPTH "skid buffer overflow";
  skid[skid_count] := w;
  skid_count := skid_count + 1;
end;

function skid_pop(): word_t;
var w: word_t;
begin
  w := skid[0];
  for i: 0..SKID_DEPTH-2 do
    skid[i] := skid[i+1];
  end;
  blank(skid[SKID_DEPTH-1]);
  skid_count := skid_count - 1;
  return w;
end;

-- reset state
startstate
begin
  -- channels and write buffers
  for c: chan_t do
    source[c].epoch := 0;
    source[c].snap_left := 0;
    for i: 0..WBUF_DEPTH-1 do
      blank(wbuf[c][i]);
    end;
    wbuf_count[c] := 0;
    write_wait[c] := 0;
    drained[c] := 0;
    port_eos[c] := 0;
  end;

  -- empty queues
  for q: queue_t do
    sent[q] := 0;
    for i: 0..SNAPQ_DEPTH-1 do
      blank(queue[q][i]);
    end;
    queue_count[q] := 0;
  end;

  -- pair turns and slices
  for p: pair_t do
    read_turn[p] := true;
    blank(slice_addr[p]);
    blank(sram[p]);
    blank(slice_data[p]);
  end;

  -- arbiters and read path
  writer_turn := 0;
  drain_next := 0;
  blank(grant_reg);
  blank(repeater);
  for i: 0..SKID_DEPTH-1 do
    blank(skid[i]);
  end;
  skid_count := 0;
  blank(out_reg);
end;

-- one rule is one core cycle. action 0 sends nothing, 1 a snapshot word and 2 a
-- log word, and ready is drn_ready in this cycle.
ruleset action0: 0..2; action1: 0..2; ready: boolean do
rule "cycle"
  true
==>
var delivered: word_t;
    incoming: word_t;
    merged: word_t;
    granted: word_t;
    read_pair: pair_t;
    have_read: boolean;
    first: queue_t;
    have_first: boolean;
    write_wins: array [pair_t] of boolean;
    write_grant: array [chan_t] of boolean;
    q: queue_t;
    c: chan_t;
    w: word_t;
    action: 0..2;
    snap_room: boolean;
begin
  -- drain port
  delivered := out_reg;
  if delivered.valid then
    c := queue_chan(delivered.queue);
    assert delivered.seq = 0 "word lost, repeated or out of order within its queue";
    if is_log(delivered.queue) then
      assert delivered.epoch <= port_eos[c] "log word left ahead of its snapshot";
    elsif delivered.eos then
      assert delivered.epoch = port_eos[c] + 1 "snapshot left out of order";
      port_eos[c] := port_eos[c] + 1;
    end;
    renumber(delivered.queue);
  end;

  -- output register and skid buffer
  incoming := repeater;
  blank(out_reg);
  if ready then
    if skid_count > 0 then
      out_reg := skid_pop();
      if incoming.valid then
        skid_push(incoming);
      end;
    else
      out_reg := incoming;
    end;
  elsif incoming.valid then
    skid_push(incoming);
  end;

  -- read data path, the repeater takes one slice at a time
  blank(merged);
  for p: pair_t do
    if slice_data[p].valid then
      assert !merged.valid "two reads collide at the repeater";
      merged := slice_data[p];
    end;
  end;
  repeater := merged;
  for p: pair_t do
    slice_data[p] := sram[p];
    sram[p] := slice_addr[p];
    blank(slice_addr[p]);
  end;
  if grant_reg.valid then
    slice_addr[queue_pair(grant_reg.queue)] := grant_reg;
    blank(grant_reg);
  end;

  -- write requests and pair turns
  for p: pair_t do
    write_wins[p] := write_pending(p) & !read_turn[p];
  end;

  -- drain choice
  have_read := false;
  have_first := false;
  blank(granted);
  if in_flight() < SKID_DEPTH then
    for k: 0..3 do
      q := (drain_next + k) % 4;
      if drainable(q) & !have_first then
        have_first := true;
        first := q;
      end;
      if drainable(q) & !have_read then
        if !write_wins[queue_pair(q)] | (FAULT = 2 & have_first & q != first) then
          have_read := true;
          read_pair := queue_pair(q);
          granted := queue[q][0];
        end;
      end;
    end;
  end;

  -- a contested pair hands its next turn to the loser
  if have_first then
    if write_pending(queue_pair(first)) then
      read_turn[queue_pair(first)] := write_wins[queue_pair(first)];
    end;
  end;
  if have_read then
    if write_pending(read_pair) & read_pair != queue_pair(first) then
      read_turn[read_pair] := false;
    end;
  end;

  -- read grant, the drained count moves with the grant
  blank(grant_reg);
  if have_read then
    q := granted.queue;
    for i: 0..SNAPQ_DEPTH-2 do
      queue[q][i] := queue[q][i+1];
    end;
    blank(queue[q][SNAPQ_DEPTH-1]);
    queue_count[q] := queue_count[q] - 1;
    if granted.eos then
      drained[queue_chan(q)] := drained[queue_chan(q)] + 1;
    end;
    grant_reg := granted;
    drain_next := (q + 1) % 4;
  end;

  -- write grants
  for ch: chan_t do
    write_grant[ch] := false;
    if wbuf_count[ch] > 0 then
      if write_wins[write_pair(ch)] | !(have_read & read_pair = write_pair(ch)) then
        write_grant[ch] := true;
        assert !(have_read & read_pair = write_pair(ch)) "pair granted to a read and a write";
      end;
    end;
  end;

  -- alternate writers on LP0
  if write_grant[0] & write_grant[1] & write_pair(0) = write_pair(1) then
    write_grant[1 - writer_turn] := false;
    writer_turn := 1 - writer_turn;
  end;

  -- accepted writes into queues
  for ch: chan_t do
    if write_grant[ch] then
      w := wbuf[ch][0];
      q := w.queue;
      assert queue_count[q] < queue_depth(q) "queue overflow";
      queue[q][queue_count[q]] := w;
      queue_count[q] := queue_count[q] + 1;
      for i: 0..WBUF_DEPTH-1 do
        if i + 1 < WBUF_DEPTH then
          wbuf[ch][i] := wbuf[ch][i+1];
        end;
      end;
      blank(wbuf[ch][WBUF_DEPTH-1]);
      wbuf_count[ch] := wbuf_count[ch] - 1;
      write_wait[ch] := 0;
    elsif wbuf_count[ch] > 0 then
      write_wait[ch] := write_wait[ch] + 1;
      assert write_wait[ch] <= WRITE_WAIT_MAX "pending write starved";
    end;
  end;

  -- ingress words, admitted only with room in their queue
  for ch: chan_t do
    -- this channel's action
    if ch = 0 then
      action := action0;
    else
      action := action1;
    end;
    if action != 0 & wbuf_count[ch] < WBUF_DEPTH then
      blank(w);
      w.valid := true;
      w.eos := false;
      if action = 1 then
        q := ch;
        snap_room := queue_count[q] + buffered(ch, q) + SNAP_WORDS <= SNAPQ_DEPTH;
        if source[ch].snap_left = 0 & snap_room & source[ch].epoch < EPOCH_MAX then
          source[ch].epoch := source[ch].epoch + 1;
          source[ch].snap_left := SNAP_WORDS;
        end;
        if source[ch].snap_left > 0 then
          w.eos := source[ch].snap_left = 1;
          source[ch].snap_left := source[ch].snap_left - 1;
        else
          w.valid := false;
        end;
      else
        q := ch + 2;
        if queue_count[q] + buffered(ch, q) >= LOGQ_DEPTH then
          w.valid := false;
        end;
      end;

      -- word into the write buffer
      if w.valid then
        w.queue := q;
        w.epoch := source[ch].epoch;
        w.seq := sent[q];
        sent[q] := (sent[q] + 1) % SEQ_MOD;
        wbuf[ch][wbuf_count[ch]] := w;
        wbuf_count[ch] := wbuf_count[ch] + 1;
      end;
    end;
  end;
end;
end;

-- invariant helpers
function snapshot_upstream(c: chan_t): boolean;
begin
  return queue_count[c] > 0 | source[c].snap_left > 0 | buffered(c, c) > 0;
end;

function moving(): boolean;
begin
  return in_flight() > 0 | grant_reg.valid | repeater.valid | out_reg.valid |
         (exists c: chan_t do wbuf_count[c] > 0 end) |
         (exists q: queue_t do drainable(q) end) |
         (exists c: chan_t do source[c].snap_left > 0 end);
end;

-- a log head held back has its snapshot still to come
invariant "held log head has a snapshot to wait for"
  forall c: chan_t do
    (queue_count[c + 2] > 0 & !drainable(c + 2)) -> snapshot_upstream(c)
  end;

-- deadlock freedom
invariant "a queued word can always move"
  (exists q: queue_t do queue_count[q] > 0 end) -> moving();
