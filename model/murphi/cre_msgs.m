-- FAULT selects a wrong rule for the fault runs and is 0 otherwise:
-- 1 resolves a log word's epoch against the previous log word,
-- 2 compares the log head's epoch with the drained count in two bits.
const
  FAULT: 0;

  -- model sizes
  SNAP_WORDS: 2;
  SNAPQ_DEPTH: 4;
  LOGQ_DEPTH: 3;
  FIFO_DEPTH: 2;
  SKID_DEPTH: 2;
  EOS_ENTRIES: 2;
  EPOCH_MAX: 6;
  OTHER_EPOCH_MAX: 0;
  SEQ_MOD: 8;
  POINTER_LAG: false;

type
  -- index and word types
  chan_t: 0..1;
  epoch_t: 0..EPOCH_MAX;
  seq_t: 0..SEQ_MOD-1;
  kind_t: enum { SNAP, LOG };

  -- epoch is the full count, the link carries it modulo 4
  word_t: record
    src: chan_t;
    kind: kind_t;
    seq: seq_t;
    epoch: epoch_t;
    eos: boolean;
  end;

  -- partition state
  part_t: record
    epoch: epoch_t;
    snap_left: 0..SNAP_WORDS;
    snap_seq: seq_t;
    log_seq: seq_t;
    snap_rptr: seq_t;
    log_rptr: seq_t;
  end;

  -- top state per channel
  top_t: record
    in_reset: boolean;
    eos_count: epoch_t;
    last_log: epoch_t;
    snapq: array [0..SNAPQ_DEPTH-1] of word_t;
    snapq_count: 0..SNAPQ_DEPTH;
    snap_rptr: seq_t;
    eos_tab: array [0..EOS_ENTRIES-1] of seq_t;
    eos_tab_count: 0..EOS_ENTRIES;
    logq: array [0..LOGQ_DEPTH-1] of word_t;
    logq_tag: array [0..LOGQ_DEPTH-1] of epoch_t;
    logq_count: 0..LOGQ_DEPTH;
    log_rptr: seq_t;
    drained: epoch_t;
  end;

  -- clock crossing fifo
  fifo_t: record
    entry: array [0..FIFO_DEPTH-1] of word_t;
    count: 0..FIFO_DEPTH;
  end;

  -- read in flight
  flight_t: record
    word: word_t;
    chan: chan_t;
    stale: boolean;
  end;

  -- port checker state
  check_t: record
    port_eos: epoch_t;
  end;

var
  -- model state
  part: array [chan_t] of part_t;
  fifo: array [chan_t] of fifo_t;
  top: array [chan_t] of top_t;
  skid: array [0..SKID_DEPTH-1] of flight_t;
  skid_count: 0..SKID_DEPTH;
  check: array [chan_t] of check_t;

-- sequence arithmetic
function seq_inc(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function seq_dec(s: seq_t): seq_t;
begin
  return (s + SEQ_MOD - 1) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

-- epoch limit per channel
function epoch_limit(c: chan_t): epoch_t;
begin
  if c = 0 then
    return EPOCH_MAX;
  end;
  return OTHER_EPOCH_MAX;
end;

-- log head release
function log_ready(tag: epoch_t; drained: epoch_t): boolean;
begin
  if FAULT = 2 then
    return ((tag + 4 - drained % 4) % 4 = 0) | ((tag + 4 - drained % 4) % 4 = 3);
  end;
  return tag <= drained;
end;

-- fifo write
procedure fifo_push(c: chan_t; w: word_t);
begin
  fifo[c].entry[fifo[c].count] := w;
  fifo[c].count := fifo[c].count + 1;
end;

-- reset of one channel
procedure clear_channel(c: chan_t);
begin
  -- partition side
  undefine part[c];
  part[c].epoch := 0;
  part[c].snap_left := 0;
  part[c].snap_seq := 0;
  part[c].log_seq := 0;
  part[c].snap_rptr := 0;
  part[c].log_rptr := 0;

  -- crossing fifo
  undefine fifo[c];
  fifo[c].count := 0;

  -- top side
  undefine top[c];
  top[c].in_reset := false;
  top[c].eos_count := 0;
  top[c].last_log := 0;
  top[c].snapq_count := 0;
  top[c].snap_rptr := 0;
  top[c].eos_tab_count := 0;
  top[c].logq_count := 0;
  top[c].log_rptr := 0;
  top[c].drained := 0;

  -- port checker
  check[c].port_eos := 0;
end;

-- reset state
startstate
begin
  for c: chan_t do
    clear_channel(c);
  end;
  undefine skid;
  skid_count := 0;
end;

ruleset c: chan_t do

  -- partition rules

  rule "snapshot start"
    !top[c].in_reset & part[c].snap_left = 0 & part[c].epoch < epoch_limit(c) &
    seq_diff(part[c].snap_seq, part[c].snap_rptr) + SNAP_WORDS <= SNAPQ_DEPTH
  ==>
  begin
    part[c].epoch := part[c].epoch + 1;
    part[c].snap_left := SNAP_WORDS;
  end;

  rule "snapshot word"
    !top[c].in_reset & part[c].snap_left > 0 & fifo[c].count < FIFO_DEPTH
  ==>
  var w: word_t;
  begin
    w.src := c;
    w.kind := SNAP;
    w.seq := part[c].snap_seq;
    w.epoch := part[c].epoch;
    w.eos := part[c].snap_left = 1;
    fifo_push(c, w);
    part[c].snap_seq := seq_inc(part[c].snap_seq);
    part[c].snap_left := part[c].snap_left - 1;
  end;

  -- a vector without room is dropped and leaves no word behind
  rule "log word"
    !top[c].in_reset & fifo[c].count < FIFO_DEPTH &
    seq_diff(part[c].log_seq, part[c].log_rptr) < LOGQ_DEPTH
  ==>
  var w: word_t;
  begin
    w.src := c;
    w.kind := LOG;
    w.seq := part[c].log_seq;
    w.epoch := part[c].epoch;
    w.eos := false;
    fifo_push(c, w);
    part[c].log_seq := seq_inc(part[c].log_seq);
  end;

  rule "snapshot pointer sync"
    POINTER_LAG & !top[c].in_reset & part[c].snap_rptr != top[c].snap_rptr
  ==>
  begin
    part[c].snap_rptr := top[c].snap_rptr;
  end;

  rule "log pointer sync"
    POINTER_LAG & !top[c].in_reset & part[c].log_rptr != top[c].log_rptr
  ==>
  begin
    part[c].log_rptr := top[c].log_rptr;
  end;

  -- ingress rule

  rule "ingress"
    !top[c].in_reset & fifo[c].count > 0
  ==>
  var w: word_t;
      e: 0..3;
      full: epoch_t;
  begin
    w := fifo[c].entry[0];
    for i: 0..FIFO_DEPTH-2 do
      fifo[c].entry[i] := fifo[c].entry[i+1];
    end;
    undefine fifo[c].entry[FIFO_DEPTH-1];
    fifo[c].count := fifo[c].count - 1;

    -- epoch resolution
    e := w.epoch % 4;
    alias t: top[c] do
      if w.kind = SNAP then
        if e != (t.eos_count + 1) % 4 then
          error "snapshot word of an unexpected epoch";
        end;
        if t.snapq_count = SNAPQ_DEPTH then
          error "snapshot queue overflow";
        end;
        t.snapq[t.snapq_count] := w;
        if w.eos then
          if t.eos_tab_count = EOS_ENTRIES then
            error "eos table overflow";
          end;
          t.eos_tab[t.eos_tab_count] := (t.snap_rptr + t.snapq_count) % SEQ_MOD;
          t.eos_tab_count := t.eos_tab_count + 1;
          t.eos_count := t.eos_count + 1;
        end;
        t.snapq_count := t.snapq_count + 1;
      else
        if FAULT = 1 then
          full := t.last_log + (e + 4 - t.last_log % 4) % 4;
          t.last_log := full;
        elsif e = t.eos_count % 4 then
          full := t.eos_count;
        elsif e = (t.eos_count + 1) % 4 then
          full := t.eos_count + 1;
        else
          error "log word of an unexpected epoch";
        end;
        if t.logq_count = LOGQ_DEPTH then
          error "log queue overflow";
        end;
        t.logq[t.logq_count] := w;
        t.logq_tag[t.logq_count] := full;
        t.logq_count := t.logq_count + 1;
      end;
    end;
  end;

  -- drain grants, the skid buffer holds every read in flight

  rule "grant snapshot"
    top[c].snapq_count > 0 & skid_count < SKID_DEPTH
  ==>
  var w: word_t;
      last: boolean;
  begin
    alias t: top[c] do
      w := t.snapq[0];
      for i: 0..SNAPQ_DEPTH-2 do
        t.snapq[i] := t.snapq[i+1];
      end;
      undefine t.snapq[SNAPQ_DEPTH-1];
      t.snapq_count := t.snapq_count - 1;

      -- eos table head
      last := t.eos_tab_count > 0 & t.eos_tab[0] = t.snap_rptr;
      assert w.eos = last "eos table disagrees with the snapshot stream";
      if last then
        for i: 0..EOS_ENTRIES-2 do
          if i + 1 < t.eos_tab_count then
            t.eos_tab[i] := t.eos_tab[i+1];
          else
            undefine t.eos_tab[i];
          end;
        end;
        undefine t.eos_tab[EOS_ENTRIES-1];
        t.eos_tab_count := t.eos_tab_count - 1;
        t.drained := t.drained + 1;
      end;
      t.snap_rptr := seq_inc(t.snap_rptr);
      if !POINTER_LAG then
        part[c].snap_rptr := t.snap_rptr;
      end;
    end;

    -- into the skid buffer
    skid[skid_count].word := w;
    skid[skid_count].chan := c;
    skid[skid_count].stale := false;
    skid_count := skid_count + 1;
  end;

  rule "grant log"
    top[c].logq_count > 0 & skid_count < SKID_DEPTH &
    log_ready(top[c].logq_tag[0], top[c].drained)
  ==>
  var w: word_t;
  begin
    alias t: top[c] do
      w := t.logq[0];
      for i: 0..LOGQ_DEPTH-2 do
        t.logq[i] := t.logq[i+1];
        if i + 1 < t.logq_count then
          t.logq_tag[i] := t.logq_tag[i+1];
        else
          undefine t.logq_tag[i];
        end;
      end;
      undefine t.logq[LOGQ_DEPTH-1];
      undefine t.logq_tag[LOGQ_DEPTH-1];
      t.logq_count := t.logq_count - 1;
      t.log_rptr := seq_inc(t.log_rptr);
      if !POINTER_LAG then
        part[c].log_rptr := t.log_rptr;
      end;
    end;

    -- into the skid buffer
    skid[skid_count].word := w;
    skid[skid_count].chan := c;
    skid[skid_count].stale := false;
    skid_count := skid_count + 1;
  end;

  -- channel reset clears both sides, reads already granted still leave

  rule "channel reset"
    !top[c].in_reset
  ==>
  begin
    clear_channel(c);
    top[c].in_reset := true;
    for i: 0..SKID_DEPTH-1 do
      if i < skid_count then
        if skid[i].chan = c then
          skid[i].stale := true;
          undefine skid[i].word.seq;
          undefine skid[i].word.epoch;
          undefine skid[i].word.eos;
        end;
      end;
    end;
  end;

  rule "channel release"
    top[c].in_reset
  ==>
  begin
    top[c].in_reset := false;
  end;

end;

-- sequence numbers count from the next word to leave, so a departure renumbers
-- its stream. this keeps absolute counts out of the state.
procedure renumber(c: chan_t; kind: kind_t);
begin
  alias p: part[c]; t: top[c] do
    if kind = SNAP then
      p.snap_seq := seq_dec(p.snap_seq);
      p.snap_rptr := seq_dec(p.snap_rptr);
      t.snap_rptr := seq_dec(t.snap_rptr);
      for i: 0..EOS_ENTRIES-1 do
        if i < t.eos_tab_count then
          t.eos_tab[i] := seq_dec(t.eos_tab[i]);
        end;
      end;
      for i: 0..SNAPQ_DEPTH-1 do
        if i < t.snapq_count then
          t.snapq[i].seq := seq_dec(t.snapq[i].seq);
        end;
      end;
    else
      p.log_seq := seq_dec(p.log_seq);
      p.log_rptr := seq_dec(p.log_rptr);
      t.log_rptr := seq_dec(t.log_rptr);
      for i: 0..LOGQ_DEPTH-1 do
        if i < t.logq_count then
          t.logq[i].seq := seq_dec(t.logq[i].seq);
        end;
      end;
    end;
  end;

  -- crossing fifo and skid
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo[c].count then
      if fifo[c].entry[i].kind = kind then
        fifo[c].entry[i].seq := seq_dec(fifo[c].entry[i].seq);
      end;
    end;
  end;
  for i: 0..SKID_DEPTH-1 do
    if i < skid_count then
      if skid[i].chan = c & !skid[i].stale & skid[i].word.kind = kind then
        skid[i].word.seq := seq_dec(skid[i].word.seq);
      end;
    end;
  end;
end;

-- drain port, a stall is a cycle in which this rule does not fire

rule "deliver"
  skid_count > 0
==>
var f: flight_t;
begin
  f := skid[0];
  for i: 0..SKID_DEPTH-2 do
    skid[i] := skid[i+1];
  end;
  undefine skid[SKID_DEPTH-1];
  skid_count := skid_count - 1;

  -- port order checks
  assert f.word.src = f.chan "word left under another channel";
  if !f.stale then
    alias k: check[f.chan] do
      if f.word.kind = SNAP then
        assert f.word.seq = 0 "snapshot word lost, repeated or out of order";
        if f.word.eos then
          assert f.word.epoch = k.port_eos + 1 "snapshot left out of order";
          k.port_eos := k.port_eos + 1;
        end;
      else
        assert f.word.seq = 0 "log word lost, repeated or out of order";
        assert f.word.epoch <= k.port_eos "log word left ahead of its snapshot";
      end;
    end;
    renumber(f.chan, f.word.kind);
  end;
end;

-- every word sent is somewhere until it leaves

-- words per stream
function stream_words(c: chan_t; kind: kind_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo[c].count then
      if fifo[c].entry[i].kind = kind then
        n := n + 1;
      end;
    end;
  end;
  if kind = SNAP then
    n := n + top[c].snapq_count;
  else
    n := n + top[c].logq_count;
  end;
  for i: 0..SKID_DEPTH-1 do
    if i < skid_count then
      if skid[i].chan = c & !skid[i].stale & skid[i].word.kind = kind then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "no word lost"
  forall c: chan_t do
    part[c].snap_seq = stream_words(c, SNAP) &
    part[c].log_seq = stream_words(c, LOG)
  end;

-- a log head held back has its snapshot somewhere upstream
invariant "held log head has a snapshot to wait for"
  forall c: chan_t do
    (top[c].logq_count > 0 & !log_ready(top[c].logq_tag[0], top[c].drained)) ->
    (top[c].snapq_count > 0 | part[c].snap_left > 0 |
     exists i: 0..FIFO_DEPTH-1 do i < fifo[c].count & fifo[c].entry[i].kind = SNAP end)
  end;

liveness "everything drains"
  skid_count = 0 &
  forall c: chan_t do
    fifo[c].count = 0 & top[c].snapq_count = 0 & top[c].logq_count = 0
  end;
